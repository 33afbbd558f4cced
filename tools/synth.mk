# ============================================================================
# synth.mk : synthesis rules, gatesyn
# ============================================================================
GATESYN      ?= gatesyn
FLOW_HOME    ?= /opt/orfs/flow
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL   := $(shell $(GATESYN) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Partition views read at the top
# ----------------------------------------------------------------------------
# The top reads each partition's slow Liberty view, built by the layout
# rules. With TOP_BOXES = stubs the partitions stay black boxes with guessed
# pin timing, for a trial before the partitions are placed.
TOP_BOXES ?= views
BOX_LIBS_rxtl := $(if $(filter views,$(TOP_BOXES)),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_slow.lib))
VIEWS_rxtl    := $(if $(BOX_LIBS_rxtl),partition-views)

# The views follow each partition's own layout, which the layout rules
# bring up to date first.
.PHONY: partition-views
partition-views:
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory views LEVEL=$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# The stamp holds the content hash of every input, so the netlist is rebuilt
# only when one of them changes.
$(BUILD)/%/1_synth.stamp: FORCE $$(VIEWS_$$*)
	$(call content_stamp,$(RTL_$*) $(SDC_$*) $(SYNTH_SCRIPT) tools/synth.mk $(BOX_LIBS_$*),$(SYNTH_TOOL))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp $$(BOX_LIBS_$$*)
	@rm -rf $(@D)/1_synth_stages
	@printf '%s\n' $(RTL_$*) > $(@D)/1_synth.files
	@echo "synthesis $*"
	@FLOW_HOME=$(FLOW_HOME) $(GATESYN) $(SYNTH_SCRIPT) $* $(@D) $(@D)/1_synth.files constraints/$*.flow.sdc $(BOX_LIBS_$*) \
	  > $(@D)/1_synth.log 2>&1 || { tail -40 $(@D)/1_synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-040' $(@D)/1_synth.log
	@python3 scripts/slvt_share.py $@ > $(@D)/1_synth.vt.rpt || { cat $(@D)/1_synth.vt.rpt; rm -f $@; exit 1; }
	@tail -1 $(@D)/1_synth.vt.rpt

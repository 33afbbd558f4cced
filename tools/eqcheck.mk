# ============================================================================
# eqcheck.mk : equivalence of synthesized netlists with the RTL
# ============================================================================
# Included after scripts/checks.mk. Synthesis writes its inner stages beside
# the netlist, which guide the proof. Only a proof passes: a difference, no
# answer within EQ_BUDGET_S or a refused input fails.
EQ_BUDGET_S ?= 3600
EQ_RUN      := tools/eqcheck/run.sh

EQ_BLACKBOXES_rxtl := $(PARTITIONS)

.PHONY: check-equiv check-equiv-bad $(addprefix check-equiv-,$(LEVELS))
check-equiv: $(addprefix check-equiv-,$(SELECTED))

$(addprefix check-equiv-,$(LEVELS)): check-equiv-%: $(BUILD)/%/1_synth.v
	@EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_BLACKBOXES="$(EQ_BLACKBOXES_$*)" \
	  $(EQ_RUN) $(CHECKS)/$*/equiv $* $< $(BUILD)/$*/1_synth_stages $(RTL_$*)

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The netlist of a small credit counter is proved against a reference that
# saturates one step lower; only a verdict of not equivalent is the expected
# failure.
EQ_BAD     := $(CHECKS)/bad/equiv
EQ_BAD_LIB := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM

check-equiv-bad:
	@rm -rf $(EQ_BAD) && mkdir -p $(EQ_BAD)
	@gatesyn --top equiv_counter \
	  --lib $(EQ_BAD_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(EQ_BAD_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --lib $(EQ_BAD_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --lib $(EQ_BAD_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	  --lib $(EQ_BAD_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	  --dont-use 'DFFHQx4*' --dont-use 'SDF*' --dont-use 'ICG*' --same-polarity \
	  --stages $(EQ_BAD)/stages -o $(EQ_BAD)/net.v tests/cases/equiv_counter.sv \
	  > $(EQ_BAD)/synth.log 2>&1 || { tail -20 $(EQ_BAD)/synth.log; exit 1; }
	@if $(EQ_RUN) $(EQ_BAD)/run equiv_counter $(EQ_BAD)/net.v $(EQ_BAD)/stages \
	    tests/cases/equiv_counter_changed.sv > $(EQ_BAD)/run.log 2>&1; then \
	  cat $(EQ_BAD)/run.log; echo "check-equiv-bad: the bad case passed"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) equiv' $(EQ_BAD)/run.log; \
	grep -q '^FAIL equiv equiv_counter: not equivalent' $(EQ_BAD)/run.log && \
	echo "check-equiv-bad: failed as expected"

# ----------------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------------
# A stitched netlist of the layout, with scan held off and the scan outputs
# taken off both sides. Synthesis's stages still guide the search. The
# argument names the work folder; the netlist is the first prerequisite.
define eq_layout_run
	@EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_BLACKBOXES="$(EQ_BLACKBOXES_$*)" EQ_REMOVE_PORTS=scan_out \
	  $(EQ_RUN) $(CHECKS)/$*/$(1) $* $< $(BUILD)/$*/1_synth_stages $(RTL_$*)
endef

# The placed netlist.
.PHONY: $(addprefix check-equiv-placed-,$(LEVELS))
$(addprefix check-equiv-placed-,$(LEVELS)): check-equiv-placed-%: $(BUILD)/%/4_place.v
	$(call eq_layout_run,equiv_placed)

# The last netlist of the CI layout: routed where CI routes the level, else
# placed.
EQ_LAYOUT_NETLIST = $(BUILD)/$(1)/$(if $(filter route,$(CI_STAGE_$(1))),5_3_route,4_place).v

.PHONY: $(addprefix check-equiv-layout-,$(LEVELS))
$(addprefix check-equiv-layout-,$(LEVELS)): check-equiv-layout-%: $$(call EQ_LAYOUT_NETLIST,$$*)
	$(call eq_layout_run,equiv_layout)

# ==============================================================================
# layout.mk : floorplan to placement and views, by level
# ==============================================================================
# Included by the Makefile. Every target takes LEVEL=flit_check, queue_bank or
# rxtl. The stage scripts in flow/ are plain OpenROAD Tcl; laypnr runs them,
# and openroad draws the pictures from the DEF.

LAYPNR       ?= laypnr
PYTHON_EXE   ?= python3
OPENROAD     ?= openroad
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_ROOT   ?= $(or $(BUILD),build)

LAYOUT_DIR   ?= $(BUILD_ROOT)/$(LEVEL)
NETLIST      ?= $(LAYOUT_DIR)/1_synth.v
FLOW_SDC     ?= constraints/$(LEVEL).flow.sdc
PARTITIONS   := flit_check queue_bank

LAYOUT_ENV = LEVEL=$(LEVEL) RESULTS_DIR=$(LAYOUT_DIR) BUILD_ROOT=$(BUILD_ROOT) \
             NETLIST=$(NETLIST) SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

# One stage: log, wall time and peak memory in $(LAYOUT_DIR)/logs, under the
# stage's name or the third argument.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(2) /usr/bin/time -f "%e s %M kB" -o $(LAYOUT_DIR)/logs/$(or $(3),$(1)).time \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/$(or $(3),$(1)).log flow/$(1).tcl \
	  > /dev/null || (tail -20 $(LAYOUT_DIR)/logs/$(or $(3),$(1)).log; exit 1)
	@echo "$(LEVEL) $(or $(3),$(1)): `cat $(LAYOUT_DIR)/logs/$(or $(3),$(1)).time`"
endef

# One run of the floorplan check: level, stage, database or DEF.
define run_check
	LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DB=$(3) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
endef

# Each stage depends on the stamp of its scripts and settings, which changes
# only with their content, and on the database of the stage before it.
SETTINGS          := $(FLOW_SDC) flow/setup.tcl flow/libraries.tcl flow/settings/strip.tcl flow/settings/$(LEVEL).tcl
CTS_SETTINGS      := $(SETTINGS) flow/corners.tcl flow/reports.tcl flow/settings/cts.tcl
ROUTE_SETTINGS    := $(CTS_SETTINGS) flow/settings/route.tcl
SCRIPTS_floorplan := $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
SCRIPTS_scan_swap := $(SETTINGS) flow/scan_swap.tcl
SCRIPTS_pdn       := $(SETTINGS) flow/pdn.tcl
SCRIPTS_place     := $(SETTINGS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
SCRIPTS_cts       := $(CTS_SETTINGS) flow/cts.tcl flow/spine.tcl flow/balance.tcl
SCRIPTS_grt       := $(ROUTE_SETTINGS) flow/grt.tcl flow/ties.tcl flow/balance.tcl
SCRIPTS_route     := $(ROUTE_SETTINGS) flow/route.tcl flow/balance.tcl
SCRIPTS_eco       := $(ROUTE_SETTINGS) flow/eco.tcl
SCRIPTS_final     := $(ROUTE_SETTINGS) flow/final.tcl
SCRIPTS_views     := $(SETTINGS) flow/views.tcl
SCRIPTS_handoff   := $(SETTINGS) flow/handoff_sdc.tcl flow/sdc_messages.tcl $(foreach mode,$(MODES),constraints/$(LEVEL).$(mode).sdc)
SCRIPTS_gds       := scripts/merge_gds.py
SCRIPTS_netlist   := flow/netlist.tcl
stamp = $(LAYOUT_DIR)/stamps/$(1).stamp

FLOORPLAN_DEPS := $(NETLIST) $(call stamp,floorplan)
ifeq ($(LEVEL),rxtl)
FLOORPLAN_DEPS += $(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/views/$(p).lef \
                    $(BUILD_ROOT)/$(p)/views/$(p)_slow.lib)
endif

.PHONY: floorplan pdn place cts grt route eco final gds handoff views check-floorplan check-floorplan-bad picture

# Without LEVEL every level is run, partitions first, since the top reads
# their views.
ifeq ($(LEVEL),)
floorplan pdn place check-floorplan picture:
	@for level in flit_check queue_bank rxtl; do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done

views cts grt route eco final gds handoff:
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done
else

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
pdn:       $(LAYOUT_DIR)/3_pdn.odb
place:     $(LAYOUT_DIR)/4_place.odb
cts:       $(LAYOUT_DIR)/5_1_cts.odb
grt:       $(LAYOUT_DIR)/5_2_grt.odb
route:     $(LAYOUT_DIR)/5_3_route.odb
eco:       $(LAYOUT_DIR)/5_4_eco.odb
final:     $(LAYOUT_DIR)/6_final.odb
gds:       $(LAYOUT_DIR)/6_final.gds
views:     $(LAYOUT_DIR)/views/$(LEVEL).lef $(LAYOUT_DIR)/views/$(LEVEL)_slow.lib \
           $(LAYOUT_DIR)/views/$(LEVEL)_typical.lib $(LAYOUT_DIR)/views/$(LEVEL)_fast.lib

$(LAYOUT_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DEPS)
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/stamps/%.stamp: FORCE
	$(call content_stamp,$(SCRIPTS_$*),$(LEVEL) $* THREADS=$(THREADS))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_1_floorplan.odb $(call stamp,scan_swap)
	$(call run_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_floorplan.odb $(call stamp,pdn)
	$(call run_stage,pdn)

$(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.def &: $(LAYOUT_DIR)/3_pdn.odb $(call stamp,place)
	$(call run_stage,place)

# ------------------------------------------------------------------------------
# Clock tree, routing and fill
# ------------------------------------------------------------------------------
# These stages load the slow and the fast corner together. Each restarts
# from the database of the stage before it.
$(LAYOUT_DIR)/5_1_cts.odb: $(LAYOUT_DIR)/4_place.odb $(call stamp,cts)
	$(call run_stage,cts)

$(LAYOUT_DIR)/5_2_grt.odb: $(LAYOUT_DIR)/5_1_cts.odb $(call stamp,grt)
	$(call run_stage,grt)

$(LAYOUT_DIR)/5_3_route.odb: $(LAYOUT_DIR)/5_2_grt.odb $(call stamp,route)
	$(call run_stage,route)

# The last violations are repaired on the routed database, and the changed
# nets routed again.
$(LAYOUT_DIR)/5_4_eco.odb: $(LAYOUT_DIR)/5_3_route.odb $(call stamp,eco)
	$(call run_stage,eco)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef &: \
    $(LAYOUT_DIR)/5_4_eco.odb $(call stamp,final)
	$(call run_stage,final)

# The merge reads the DEF with the kit's LEFs given by absolute path, and
# fills in the cells from the kit's GDS. The SRAMs have no layout in the kit.
# At the top each partition's abstract places it, and its own GDS fills it.
GDS_ALLOW_EMPTY ?= fake.*
GDS_PARTITIONS  := $(if $(filter rxtl,$(LEVEL)),$(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/6_final.gds))
GDS_ARGUMENTS   := $(foreach p,$(if $(GDS_PARTITIONS),$(PARTITIONS)),\
                     --lef $(BUILD_ROOT)/$(p)/views/$(p).lef --gds $(BUILD_ROOT)/$(p)/6_final.gds)
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def $(call stamp,gds) $(GDS_PARTITIONS)
	@mkdir -p $(LAYOUT_DIR)/logs
	/usr/bin/time -f "%e s %M kB" -o $(LAYOUT_DIR)/logs/gds.time \
	  $(PYTHON_EXE) scripts/merge_gds.py --platform $(PLATFORM_DIR) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  $(GDS_ARGUMENTS) --def $< --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1)
	@echo "$(LEVEL) gds: `cat $(LAYOUT_DIR)/logs/gds.time`"

# Each timing view comes from a session with one corner loaded. The slow one
# also writes the LEF. Views follow the routed design once it exists (or is
# asked for by handoff), with a SPEF of each corner beside them.
VIEW_DB   := $(if $(filter handoff,$(MAKECMDGOALS))$(wildcard $(LAYOUT_DIR)/6_final.odb),6_final,4_place)
view_spef  = $(if $(filter 6_final,$(VIEW_DB)),$(LAYOUT_DIR)/views/$(LEVEL)_$(1).spef)

$(LAYOUT_DIR)/views/$(LEVEL).lef $(LAYOUT_DIR)/views/$(LEVEL)_slow.lib $(call view_spef,slow) &: \
    $(LAYOUT_DIR)/$(VIEW_DB).odb $(call stamp,views)
	$(call run_stage,views,CORNER=slow)

define view_rule
$(LAYOUT_DIR)/views/$(LEVEL)_$(1).lib $(call view_spef,$(1)) &: $(LAYOUT_DIR)/$(VIEW_DB).odb $(call stamp,views)
	$$(call run_stage,views,CORNER=$(1),views_$(1))
endef
$(foreach corner,typical fast,$(eval $(call view_rule,$(corner))))

# The constraints of each sign-off mode, one laypnr session a mode at the
# slow corner on the routed design and its SPEF, with the helper's register
# picks written out so that the file stands alone. The figures beside them
# are for check-handoff-sdc.
HANDOFF_SDCS  := $(foreach mode,$(MODES),$(LAYOUT_DIR)/handoff/$(LEVEL).$(mode).sdc)
HANDOFF_VIEWS := $(if $(filter rxtl,$(LEVEL)),$(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/views/$(p)_slow.lib))

$(LAYOUT_DIR)/handoff/$(LEVEL).%.sdc $(LAYOUT_DIR)/reports/handoff_%.rpt: \
    $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef $(call stamp,handoff) $(HANDOFF_VIEWS)
	$(call run_stage,handoff_sdc,CORNER=slow MODE=$* SDC=constraints/$(LEVEL).$*.sdc,handoff_$*)

# The hand-off set: abstract, timing views and SPEF of each corner, netlist
# of the routed design and the constraints of each sign-off mode.
handoff: views $(foreach corner,slow typical fast,$(call view_spef,$(corner))) \
         $(LAYOUT_DIR)/6_final.v $(HANDOFF_SDCS)

# Each missing view file of the top's floorplan would start a make of the
# views of its own, all at once, so the top's rules run one at a time.
ifeq ($(LEVEL),rxtl)
.NOTPARALLEL:
endif

$(BUILD_ROOT)/flit_check/views/%:
	$(MAKE) views LEVEL=flit_check

$(BUILD_ROOT)/queue_bank/views/%:
	$(MAKE) views LEVEL=queue_bank

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
# The floorplan database is held to the starting utilization, the placed
# one to everything else as well.
check-floorplan: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/4_place.odb
	$(call run_check,$(LEVEL),floorplan,$(LAYOUT_DIR)/2_floorplan.odb)
	$(call run_check,$(LEVEL),place,$(LAYOUT_DIR)/4_place.odb)

picture: $(LAYOUT_DIR)/4_place.def
	LEVEL=$(LEVEL) RESULTS_DIR=$(LAYOUT_DIR) BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

endif

# The bad case must fail; a pass of it is the failure.
check-floorplan-bad:
	@mkdir -p $(BUILD_ROOT)
	@if ( $(call run_check,queue_bank,place,tests/cases/floorplan_bad.def) ) \
	    > $(BUILD_ROOT)/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else \
	  grep -E '^(FAIL|PASS)' $(BUILD_ROOT)/floorplan_bad.log; \
	  echo "check-floorplan-bad: failed as expected"; \
	fi

# The routed netlist, for the equivalence check of CI, which names no LEVEL.
$(BUILD_ROOT)/%/5_3_route.v: $(BUILD_ROOT)/%/5_3_route.odb flow/netlist.tcl
	RESULTS_DIR=$(BUILD_ROOT)/$* STAGE=5_3_route $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD_ROOT)/$*/logs/netlist.log flow/netlist.tcl > /dev/null

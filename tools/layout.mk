# ==============================================================================
# layout.mk : floorplan to placement and views, by level
# ==============================================================================
# Included by the Makefile. Every target takes LEVEL=flit_check, queue_bank or
# rxtl. The stage scripts in flow/ are plain OpenROAD Tcl; laypnr runs them,
# and openroad draws the pictures from the DEF.

LAYPNR       ?= laypnr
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

# One stage: log, wall time and peak memory in $(LAYOUT_DIR)/logs.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(2) /usr/bin/time -f "%e s %M kB" -o $(LAYOUT_DIR)/logs/$(1).time \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/$(1).log flow/$(1).tcl \
	  > /dev/null || (tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1)
	@echo "$(LEVEL) $(1): `cat $(LAYOUT_DIR)/logs/$(1).time`"
endef

# One run of the floorplan check: level, stage, database or DEF.
define run_check
	LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DB=$(3) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(BUILD_ROOT) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
endef

FLOORPLAN_DEPS := $(NETLIST) $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
                  flow/pins.tcl flow/settings/strip.tcl flow/settings/$(LEVEL).tcl
ifeq ($(LEVEL),rxtl)
FLOORPLAN_DEPS += $(foreach p,$(PARTITIONS),$(BUILD_ROOT)/$(p)/views/$(p).lef \
                    $(BUILD_ROOT)/$(p)/views/$(p)_slow.lib)
endif

.PHONY: floorplan pdn place views check-floorplan check-floorplan-bad picture

# Without LEVEL every level is run, partitions first, since the top reads
# their views.
ifeq ($(LEVEL),)
floorplan pdn place check-floorplan picture:
	@for level in flit_check queue_bank rxtl; do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done

views:
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done
else

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
pdn:       $(LAYOUT_DIR)/3_pdn.odb
place:     $(LAYOUT_DIR)/4_place.odb
views:     $(LAYOUT_DIR)/views/$(LEVEL).lef $(LAYOUT_DIR)/views/$(LEVEL)_slow.lib \
           $(LAYOUT_DIR)/views/$(LEVEL)_typical.lib $(LAYOUT_DIR)/views/$(LEVEL)_fast.lib

$(LAYOUT_DIR)/2_1_floorplan.odb: $(FLOORPLAN_DEPS)
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_floorplan.odb flow/pdn.tcl
	$(call run_stage,pdn)

$(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.def &: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl \
    flow/scan_stitch.tcl
	$(call run_stage,place)

# Each timing view comes from a session with one corner loaded. The slow one
# also writes the LEF.
$(LAYOUT_DIR)/views/$(LEVEL).lef $(LAYOUT_DIR)/views/$(LEVEL)_slow.lib &: $(LAYOUT_DIR)/4_place.odb \
    flow/views.tcl
	$(call run_stage,views,CORNER=slow)

$(LAYOUT_DIR)/views/$(LEVEL)_fast.lib $(LAYOUT_DIR)/views/$(LEVEL)_typical.lib: \
    $(LAYOUT_DIR)/views/$(LEVEL)_%.lib: $(LAYOUT_DIR)/4_place.odb flow/views.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) CORNER=$* /usr/bin/time -f "%e s %M kB" -o $(LAYOUT_DIR)/logs/views_$*.time \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/views_$*.log flow/views.tcl \
	  > /dev/null || (tail -20 $(LAYOUT_DIR)/logs/views_$*.log; exit 1)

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

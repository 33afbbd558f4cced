# ============================================================================
# checks.mk : project checks on netlists, SLVT share and cell models
# ============================================================================
# Included by the Makefile after the synthesis and layout rules, and ahead
# of the simulation and equivalence checks in tools/. Every check prints its
# figure and fails on a miss, and each has a bad case in tests/cases that
# must fail.

CHECKS       ?= $(BUILD)/checks
PYTHON       ?= python3 -B
CELL_MODELS  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

# Netlist of a level: the placed one once the layout has run, else the
# synthesized one. NETLIST_<level> overrides it.
PLACED_NETLIST = $(BUILD)/$(1)/4_place.v
LEVEL_NETLIST  = $(or $(NETLIST_$(1)),$(if $(wildcard $(BUILD)/$(1)/4_place.odb),$(call PLACED_NETLIST,$(1)),$(BUILD)/$(1)/1_synth.v))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
.PHONY: check-slvt check-slvt-bad $(addprefix check-slvt-,$(LEVELS))
check-slvt: $(addprefix check-slvt-,$(SELECTED))

$(addprefix check-slvt-,$(LEVELS)): check-slvt-%: $$(call LEVEL_NETLIST,$$*)
	@$(PYTHON) scripts/slvt_share.py $< --top $*

check-slvt-bad:
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS)/slvt_bad.log 2>&1; then \
	  cat $(CHECKS)/slvt_bad.log; echo "check-slvt-bad: the bad case passed"; exit 1; \
	fi; \
	grep '^FAIL slvt slvt_heavy' $(CHECKS)/slvt_bad.log && echo "check-slvt-bad: failed as expected"

$(CHECKS):
	@mkdir -p $@

check-slvt-bad: | $(CHECKS)

# ----------------------------------------------------------------------------
# All netlist checks, and their bad cases
# ----------------------------------------------------------------------------
.PHONY: check-netlists check-bad-cases
check-netlists: check-slvt check-xprop check-equiv check-scan

check-bad-cases: check-slvt-bad check-xprop-bad check-equiv-bad check-scan-bad

# ============================================================================
# sim.mk : simulation rules, Poppy and Verilator
# ============================================================================
POPPY     ?= poppy
VERILATOR ?= verilator
SIM_SEED  ?= 1

# ----------------------------------------------------------------------------
# Testbench runs in the four-state simulator
# ----------------------------------------------------------------------------
# The file list, top and runs come from the level's design description, as
# the sign-off bench reads them. Each run must end with BENCH PASS.
DESIGN_KEY = python3 -c 'import json; d=json.load(open("designs/$(1).json")); print($(2))'

# The RTL instantiates the kit's clock gate and the kept respin cells, whose
# models the design description leaves to the sign-off bench.
SIM_CELLS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
               asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: $(addprefix sim-,$(LEVELS))
$(addprefix sim-,$(LEVELS)): sim-%:
	@mkdir -p $(BUILD)/sim/$*
	@{ $(call DESIGN_KEY,$*,"\n".join(d["files"] + d["bench"]["files"])); printf '%s\n' $(SIM_CELLS); } > $(BUILD)/sim/$*/files.f
	@top=$$($(call DESIGN_KEY,$*,d["bench"]["top"])); \
	$(call DESIGN_KEY,$*,"\n".join(d["bench"]["plusargs"])) | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9_=\n' '_'); \
	  echo "simulation $* $$plusargs"; \
	  $(POPPY) sim -f $(BUILD)/sim/$*/files.f --top $$top --seed $(SIM_SEED) $$plusargs \
	    > $(BUILD)/sim/$*/$$name.log 2>&1 || { tail -20 $(BUILD)/sim/$*/$$name.log; exit 1; }; \
	  tail -1 $(BUILD)/sim/$*/$$name.log | grep -qx 'BENCH PASS' || { tail -20 $(BUILD)/sim/$*/$$name.log; exit 1; }; \
	done

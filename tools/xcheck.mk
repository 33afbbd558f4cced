# ============================================================================
# xcheck.mk : gate-level scan shift and reset runs, Poppy
# ============================================================================
# Included after scripts/checks.mk. Both runs start the netlist from X with
# the kit's cell models (no timing) and the own SRAM models.
POPPY        ?= poppy
XCHECK_FLAGS ?= -nospecify --threads 4
MACRO_MODELS := tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv

# A top's netlist instantiates its partitions; their netlists join the run.
PARTITION_NETLISTS_rxtl = $(foreach level,$(PARTITIONS),$(call $(1),$(level)))

# $(call gate_sim,DIR,BENCH_TOP,NETLISTS) runs one bench into DIR/run.log.
define gate_sim
	@$(PYTHON) scripts/cell_models.py $(CELL_MODELS) $(1)/cells.v $(3)
	@/usr/bin/time -f "run time %e s, peak %M kB" -o $(1)/time.txt \
	  $(POPPY) sim $(XCHECK_FLAGS) --top $(2) $(1)/cells.v $(MACRO_MODELS) $(3) $(1)/$(2).sv \
	  > $(1)/run.log 2>&1; echo "simulator exit $$?"; cat $(1)/time.txt
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# Shift mode (scan_en and test_mode high, clocks at 100 MHz) on the placed,
# stitched netlist. SCAN_NETLIST_<level> overrides it, for a trial.
SCAN_NETLISTS = $(or $(SCAN_NETLIST_$(1)),$(call PLACED_NETLIST,$(1))) \
                $(if $(filter rxtl,$(1)),$(call PARTITION_NETLISTS_rxtl,PLACED_NETLIST))

.PHONY: check-scan check-scan-bad $(addprefix check-scan-,$(LEVELS))
check-scan: $(addprefix check-scan-,$(SELECTED))

$(addprefix check-scan-,$(LEVELS)): check-scan-%: $$(call SCAN_NETLISTS,$$*)
	@rm -rf $(CHECKS)/$*/scan && mkdir -p $(CHECKS)/$*/scan
	@$(PYTHON) scripts/scan_chains.py trace $^ --top $* --out $(CHECKS)/$*/scan
	$(call gate_sim,$(CHECKS)/$*/scan,scan_shift_bench,$^)
	@$(PYTHON) scripts/scan_chains.py judge $(CHECKS)/$*/scan $(CHECKS)/$*/scan/run.log

# Chain 1 of the bad case has a flop without scan enable: the trace passes
# and the shift run must fail on that chain.
check-scan-bad:
	@rm -rf $(CHECKS)/bad/scan && mkdir -p $(CHECKS)/bad/scan
	@$(PYTHON) scripts/scan_chains.py trace tests/cases/scan_no_enable.v --out $(CHECKS)/bad/scan
	$(call gate_sim,$(CHECKS)/bad/scan,scan_shift_bench,tests/cases/scan_no_enable.v)
	@if $(PYTHON) scripts/scan_chains.py judge $(CHECKS)/bad/scan $(CHECKS)/bad/scan/run.log \
	    > $(CHECKS)/bad/scan/judge.log; then \
	  cat $(CHECKS)/bad/scan/judge.log; echo "check-scan-bad: the bad case passed"; exit 1; \
	fi; \
	cat $(CHECKS)/bad/scan/judge.log; \
	grep -q '^FAIL scan shift: chain 1:' $(CHECKS)/bad/scan/judge.log && \
	! grep -q '^FAIL scan shift: chain 0:' $(CHECKS)/bad/scan/judge.log && \
	echo "check-scan-bad: failed as expected"

# ----------------------------------------------------------------------------
# Known control outputs after reset
# ----------------------------------------------------------------------------
# Four-state run of the synthesized netlist: resets, clocks, inputs at 0.
SYNTH_NETLIST  = $(BUILD)/$(1)/1_synth.v
XPROP_NETLISTS = $(or $(XPROP_NETLIST_$(1)),$(call SYNTH_NETLIST,$(1))) \
                 $(if $(filter rxtl,$(1)),$(call PARTITION_NETLISTS_rxtl,SYNTH_NETLIST))

.PHONY: check-xprop check-xprop-bad $(addprefix check-xprop-,$(LEVELS))
check-xprop: $(addprefix check-xprop-,$(SELECTED))

$(addprefix check-xprop-,$(LEVELS)): check-xprop-%: $$(call XPROP_NETLISTS,$$*)
	@rm -rf $(CHECKS)/$*/xprop && mkdir -p $(CHECKS)/$*/xprop
	@$(PYTHON) scripts/xprop_outputs.py bench $< --top $* --out $(CHECKS)/$*/xprop
	$(call gate_sim,$(CHECKS)/$*/xprop,xprop_bench,$^)
	@$(PYTHON) scripts/xprop_outputs.py judge $(CHECKS)/$*/xprop $(CHECKS)/$*/xprop/run.log

# The bad case's busy flop has no reset, so busy must be found unknown.
check-xprop-bad:
	@rm -rf $(CHECKS)/bad/xprop && mkdir -p $(CHECKS)/bad/xprop
	@$(PYTHON) scripts/xprop_outputs.py bench tests/cases/xprop_unreset.v --out $(CHECKS)/bad/xprop
	$(call gate_sim,$(CHECKS)/bad/xprop,xprop_bench,tests/cases/xprop_unreset.v)
	@if $(PYTHON) scripts/xprop_outputs.py judge $(CHECKS)/bad/xprop $(CHECKS)/bad/xprop/run.log \
	    > $(CHECKS)/bad/xprop/judge.log; then \
	  cat $(CHECKS)/bad/xprop/judge.log; echo "check-xprop-bad: the bad case passed"; exit 1; \
	fi; \
	cat $(CHECKS)/bad/xprop/judge.log; \
	grep -q '^FAIL xprop: busy' $(CHECKS)/bad/xprop/judge.log && \
	! grep -q '^FAIL xprop: done' $(CHECKS)/bad/xprop/judge.log && \
	echo "check-xprop-bad: failed as expected"

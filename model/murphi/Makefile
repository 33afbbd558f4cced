# =============================================================================
# Makefile : protocol model checks with rumur
# =============================================================================

MODEL_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD      ?= $(abspath $(MODEL_DIR)/../../build/murphi)
RUMUR      ?= rumur
CC         := cc
CFLAGS     := -O2 -mcx16
THREADS    := 4
TIME_LIMIT := 300

# Runs --------------------------------------------------------------------------
# Each run is a model with some constants overridden: <run>_MODEL, <run>_SET
# (NAME=VALUE pairs) and <run>_DEADLOCK (rumur deadlock detection mode).

replay_MODEL          := replay
replay_SET            :=
replay_silent_MODEL   := replay
replay_silent_SET     := SILENT_LOSS=true IMPLICIT_OK=false
replay_3bit_MODEL     := replay
replay_3bit_SET       := SEQ_VALUES=7 WINDOW=3 TX_LIMIT=3 EXACT_WINDOW=true PAYLOADS=9 \
                         SILENT_LOSS=true IMPLICIT_OK=false
replay_wide_MODEL     := replay
replay_wide_SET       := SEQ_VALUES=7 WINDOW=3 TX_LIMIT=6 PAYLOADS=8 LINK_DEPTH=2 \
                         SILENT_LOSS=true IMPLICIT_OK=false

# The issue model's clock rule is always enabled, so a stuck pipeline shows as a
# liveness failure, not as a state without successors.
issue_MODEL           := issue
issue_SET             :=
issue_DEADLOCK        := stuck
issue_wrap_MODEL      := issue
issue_wrap_SET        := SCRIPT=1 TOTAL=16
issue_wrap_DEADLOCK   := stuck
issue_mix_MODEL       := issue
issue_mix_SET         := SCRIPT=2 TOTAL=10
issue_mix_DEADLOCK    := stuck

# Deliberately broken rules, each must fail with its message
replay_duplicate_MODEL  := replay
replay_duplicate_SET    := FAULT=1
replay_duplicate_EXPECT := payload delivered twice or out of order
replay_naksched_MODEL   := replay
replay_naksched_SET     := FAULT=2
replay_naksched_EXPECT  := liveness property "every payload acknowledged" violated
replay_implicit_MODEL   := replay
replay_implicit_SET     := FAULT=3
replay_implicit_EXPECT  := flit accepted under a wrong number
replay_loss_MODEL       := replay
replay_loss_SET         := SILENT_LOSS=true
replay_loss_EXPECT      := flit accepted under a wrong number
replay_alias_MODEL      := replay
replay_alias_SET        := TX_LIMIT=3
replay_alias_EXPECT     := payload delivered twice or out of order
replay_window_MODEL     := replay
replay_window_SET       := EXACT_WINDOW=true
replay_window_EXPECT    := old flit taken for a new one
issue_ordered_MODEL     := issue
issue_ordered_SET       := SCRIPT=1 TOTAL=16 FAULT=1
issue_ordered_DEADLOCK  := stuck
issue_ordered_EXPECT    := liveness property "every committed TLP issues" violated
issue_bypass_MODEL      := issue
issue_bypass_SET        := SCRIPT=1 TOTAL=16 FAULT=2
issue_bypass_DEADLOCK   := stuck
issue_bypass_EXPECT     := no header for an issued TLP
issue_discard_MODEL     := issue
issue_discard_SET       := SCRIPT=1 TOTAL=16 FAULT=3
issue_discard_DEADLOCK  := stuck
issue_discard_EXPECT    := summary entry taken is not the oldest queued TLP
issue_posted_MODEL      := issue
issue_posted_SET        := SCRIPT=1 TOTAL=16 FAULT=4
issue_posted_DEADLOCK   := stuck
issue_posted_EXPECT     := request or completion passed an older posted request
issue_stale_MODEL       := issue
issue_stale_SET         := SCRIPT=1 TOTAL=16 FAULT=5
issue_stale_DEADLOCK    := stuck
issue_stale_EXPECT      := summary entry taken is not the oldest queued TLP
issue_ahead_MODEL       := issue
issue_ahead_SET         := SCRIPT=1 TOTAL=16 FAULT=6
issue_ahead_DEADLOCK    := stuck
issue_ahead_EXPECT      := request or completion passed an older posted request

PASS_RUNS   := replay replay_silent replay_3bit replay_wide issue issue_wrap issue_mix
BROKEN_RUNS := replay_duplicate issue_ordered
FAULT_RUNS  := replay_duplicate replay_naksched replay_implicit replay_loss replay_alias \
               replay_window \
               issue_ordered issue_bypass issue_discard issue_posted issue_stale \
               issue_ahead

.SECONDARY:

.PHONY: all broken check-broken clean $(PASS_RUNS:%=run-%) $(BROKEN_RUNS:%=fail-%) \
        $(FAULT_RUNS:%=expect-%)

all: $(PASS_RUNS:%=run-%)

# Fails by design: one broken rule per model
broken: $(BROKEN_RUNS:%=fail-%)

# Passes when every broken rule fails with its own message
check-broken: $(FAULT_RUNS:%=expect-%)

# Build -------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(MODEL_DIR)/replay.m $(MODEL_DIR)/issue.m $(MODEL_DIR)/Makefile | $(BUILD)
	{ echo "-- Generated from $($*_MODEL).m by model/murphi/Makefile, do not edit"; \
	  sed -e '' $(foreach pair,$($*_SET),-e 's/^\(  $(word 1,$(subst =, ,$(pair))) *: \)[^;]*;/\1$(word 2,$(subst =, ,$(pair)));/') \
	    $(MODEL_DIR)/$($*_MODEL).m; } > $@
	for pair in $($*_SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name *: $$value;" $@ || { echo "override $$pair not applied"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(or $($*_DEADLOCK),stuttering) \
	  --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Runs --------------------------------------------------------------------------

$(PASS_RUNS:%=run-%): run-%: $(BUILD)/%.bin
	@echo "== $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E 'cover|states,' $(BUILD)/$*.log; \
	echo "$* exit $$rc after $$((end - start)) s"; \
	if [ $$rc -eq 124 ]; then echo "$* FAILED: time limit"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E -A2 'error trace|violated|deadlock' $(BUILD)/$*.log | head -20; \
	  echo "$* FAILED"; exit 1; \
	fi

$(BROKEN_RUNS:%=fail-%): fail-%: $(BUILD)/%.bin
	@echo "== $* (broken rule, must fail)"
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1

$(FAULT_RUNS:%=expect-%): expect-%: $(BUILD)/%.bin
	@echo "== $* (broken rule)"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] || [ $$rc -eq 124 ]; then echo "$* FAILED: exit $$rc, no error found"; exit 1; fi; \
	if ! grep -q -F '$($*_EXPECT)' $(BUILD)/$*.log; then \
	  echo "$* FAILED: expected '$($*_EXPECT)'"; exit 1; \
	fi; \
	echo "$* failed as expected: $($*_EXPECT)"

clean:
	rm -rf $(BUILD)

# ============================================================================
# queue_bank.shift.sdc : queue bank scan shift sign-off mode
# ============================================================================
set clk_period 10000
set test_case  1
source [file join [file dirname [info script]] queue_bank.flow.sdc]

# ============================================================================
# queue_bank.func.sdc : queue bank functional sign-off mode
# ============================================================================
set clk_period 952
set test_case  0
source [file join [file dirname [info script]] queue_bank.flow.sdc]

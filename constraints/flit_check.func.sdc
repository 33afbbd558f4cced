# ============================================================================
# flit_check.func.sdc : flit check functional sign-off mode
# ============================================================================
set clk_period 952
set test_case  0
source [file join [file dirname [info script]] flit_check.flow.sdc]

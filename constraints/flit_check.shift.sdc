# ============================================================================
# flit_check.shift.sdc : flit check scan shift sign-off mode
# ============================================================================
set clk_period 10000
set test_case  1
source [file join [file dirname [info script]] flit_check.flow.sdc]

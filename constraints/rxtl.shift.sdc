# ============================================================================
# rxtl.shift.sdc : top level scan shift sign-off mode
# ============================================================================
set clk_period  10000
set hclk_period 10000
set test_case   1
source [file join [file dirname [info script]] rxtl.flow.sdc]

# ============================================================================
# rxtl.func.sdc : top level functional sign-off mode
# ============================================================================
set clk_period  952
set hclk_period 2500
set test_case   0
source [file join [file dirname [info script]] rxtl.flow.sdc]

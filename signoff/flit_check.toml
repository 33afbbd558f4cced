# ============================================================================
# flit_check.toml : sign-off of the flit check partition
# ============================================================================
include = "signoff/flit_check.limits.toml"
design  = "designs/flit_check.json"
patience = 2

[files]
synth     = "$build/flit_check/1_synth.v"
def       = "$build/flit_check/$layout.def"
gds       = "$build/flit_check/$layout.gds"

# Another build root is given by -D build=...
[vars]
build     = "build"
layout    = "6_final"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name      = "func"
sdc       = ["constraints/flit_check.func.sdc"]

[[mode]]
name      = "shift"
sdc       = ["constraints/flit_check.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of the top budgets, as its constraints derive them,
# in both modes.
[[timing.port]]
name      = "mac_*"
input_ns  = [0.0, 0.380]

[[timing.port]]
name      = "beat_w_*"
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "beat_e_*"
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "txl_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "beat_take_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "status_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold      = { scan_en = 0, test_mode = 0 }
ports     = ["scan_in*", "scan_out*"]
stage     = "layout"
reason    = "scan flops are swapped in and the chains stitched after floorplan; the ports stand in the RTL with scan_out tied low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what      = "constant_output"
names     = ["status_flags[7]", "status_flags[8]", "status_flags[9]", "status_flags[10]", "status_flags[11]", "status_flags[12]", "status_flags[13]", "status_flags[14]", "status_flags[15]"]
reason    = "bits 14 to 7 are reserved and read 0; bit 15 is the spare status bit, tied low in the base revision and set by respin change 2"

[[allow]]
what      = "unread_input"
names     = ["status_clear[7]", "status_clear[8]", "status_clear[9]", "status_clear[10]", "status_clear[11]", "status_clear[12]", "status_clear[13]", "status_clear[14]", "status_clear[15]"]
reason    = "bits 14 to 7 clear reserved status bits; bit 15 is the spare clear bit that respin change 2 connects"

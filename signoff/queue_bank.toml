# ============================================================================
# queue_bank.toml : sign-off of the queue bank partition
# ============================================================================
include = "signoff/queue_bank.limits.toml"
design  = "designs/queue_bank.json"
patience = 2

[files]
synth     = "$build/queue_bank/1_synth.v"
def       = "$build/queue_bank/$layout.def"
gds       = "$build/queue_bank/$layout.gds"

# Another build root is given by -D build=...
[vars]
build     = "build"
layout    = "6_final"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name      = "func"
sdc       = ["constraints/queue_bank.func.sdc"]

[[mode]]
name      = "shift"
sdc       = ["constraints/queue_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit ships typical views only, which the constraints scale to SS and FF,
# and no usable model of either macro, so the project's own models stand in.
[[macro]]
name      = "fakeram7_64x256"
model     = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name      = "fakeregfile_128x64"
model     = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of the top budgets, as its constraints derive them,
# in both modes.
[[timing.port]]
name      = "beat_in_*"
input_ns  = [0.0, 0.485]

[[timing.port]]
name      = "beat_out_*"
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "out_in_*"
input_ns  = [0.0, 0.485]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 0.485]

[[timing.port]]
name      = "head_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "pop_*"
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "bank_index*"
input_ns  = [0.0, 0.050]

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
# The summary ports carry a bit per class and entry. Posted entries are never
# held by the posted count, and only completions carry Relaxed Ordering.
[[allow]]
what      = "constant_output"
names     = ["head_ordered[0]", "head_ordered[1]", "head_ro[0]", "head_ro[1]", "head_ro[2]", "head_ro[3]"]
reason    = "posted entries have no ordering stamp and posted and non-posted entries have no RO pass, so these summary bits are constant by the interface"

# ============================================================================
# rxtl.toml : sign-off of the RXTL top level
# ============================================================================
include = ["signoff/rxtl.limits.toml", "signoff/rxtl.bumps.toml"]
design  = "designs/rxtl.json"
patience = 3

[files]
synth = "build/rxtl/1_synth.v"
def   = "build/rxtl/$layout.def"
gds       = "build/rxtl/$layout.gds"

[vars]
layout       = "6_final"
block_layout = "6_final"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name      = "func"
sdc       = ["constraints/rxtl.func.sdc"]

[[mode]]
name      = "shift"
sdc       = ["constraints/rxtl.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partitions and their macros
# ----------------------------------------------------------------------------
[[macro]]
name      = "flit_check"
lef       = "build/flit_check/views/flit_check.lef"
gds       = "build/flit_check/$block_layout.gds"
lib       = { slow = "build/flit_check/views/flit_check_slow.lib", typical = "build/flit_check/views/flit_check_typical.lib", fast = "build/flit_check/views/flit_check_fast.lib" }

[[macro]]
name      = "queue_bank"
lef       = "build/queue_bank/views/queue_bank.lef"
gds       = "build/queue_bank/$block_layout.gds"
lib       = { slow = "build/queue_bank/views/queue_bank_slow.lib", typical = "build/queue_bank/views/queue_bank_typical.lib", fast = "build/queue_bank/views/queue_bank_fast.lib" }

[[macro]]
name      = "fakeram7_64x256"
model     = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name      = "fakeregfile_128x64"
model     = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets hold in scan shift too, and the scan and test
# ports get 200 ps outside in both modes.
[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]

[[timing.port]]
name      = "txl_*"
modes     = ["shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "fab_tlp_*"
modes     = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "fab_crd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = "hresetn"
input_ns  = [0.0, 1.1]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.200]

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
names     = ["txl_fc_pd[0]", "txl_fc_pd[1]", "txl_fc_pd[2]", "txl_fc_npd[0]", "txl_fc_npd[1]", "txl_fc_npd[2]", "txl_fc_cpld[0]", "txl_fc_cpld[1]", "txl_fc_cpld[2]"]
reason    = "data credit limits step by eight credits (one 128-byte line), so their low three bits read 0"

[[allow]]
what      = "unread_input"
names     = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason    = "the slave takes word accesses only (haddr[1:0] unread), treats SEQ as NONSEQ and BUSY as IDLE (htrans[0] unread), and no register has write data bits 31 to 16 or 14 to 8"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme    = "synchroniser"
from      = ["rst_n"]
reason    = "asynchronous reset pin; two-flop synchronizer, then a registered distribution tree"

[[crossing]]
scheme    = "synchroniser"
from      = ["*req_q", "*ack_q"]
reason    = "four-phase handshake request and acknowledge between clk and hclk (counter snapshot, sequence number copy, status clears)"

[[crossing]]
scheme    = "synchroniser"
from      = ["u_status_clk.reset_q"]
reason    = "reset level of the clk side, synchronized into hclk, where it clears the counter registers' copy while the clk side is in reset"

[[crossing]]
scheme    = "synchroniser"
from      = ["u_flit_check/status_flags*"]
reason    = "sticky status flags on clk, each synchronized into hclk for the STATUS register"

[[crossing]]
scheme    = "static"
from      = ["scan_in"]
reason    = "scan inputs are held still in functional use, where scan_en is 0 and no flop takes SI; they shift only in test, where scan_en is 1 and both clocks run at the shift period"

[[crossing]]
scheme    = "qualified"
from      = ["u_check_counters.snapshot*", "u_issue_counters.snapshot*", "u_status_clk.seq_hold*", "u_regfile.snapshot_clear*"]
reason    = "counter snapshots, the expected sequence number and the clear-on-snapshot choice, loaded only at the edge at which their own handshake captures them (never by either reset), held until the next request, and sampled once its synchronized request or acknowledge arrives"

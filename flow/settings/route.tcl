# ==============================================================================
# route.tcl : routing and fill settings of the partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set grt_layer_adjustment      0.25
set grt_congestion_iterations 100
set grt_setup_margin          5
# Slews are repaired with 10% in hand, since extracted wires load the
# drivers more than global routes. The bank of run r7 ended with 31 pins
# over the limit at SS after the ECO stage.
set grt_slew_margin           10
# The flit check repairs setup on its routes but not hold. Its rows are full
# where hold wants cells: in run r7 the first pass there took the worst hold
# from -42 to -78 ps as the new cells pushed others aside, and four passes
# added 10,358 cells. Without the setup repair, its global routes read
# -290 ps at SS (TNS -596 ns) where placement had read the design met.
set grt_repair_setup          1
set grt_repair_hold           [dict get {flit_check 0 queue_bank 1 rxtl 1} $level]
# Constant partition inputs share a tie cell in runs of this many pins along
# their edge, the flow's fanout limit, and of at most this product of pin
# capacitance and distance from the tie's row (fF um). Every run of an outer
# bank's edge comes down the 1.7 um strip beside the die edge from the north
# band, so the far runs' wire is long and the strip holds only so many. A run
# of 32 bank pins held 134 fF behind a BUFx4 and left a 0.99 ns edge at SS
# (run t2); runs of at most 16 fF took 160 nets an edge, which detoured to
# 430 um of wire each (run t4). At 2,500 fF um the far runs hold about
# 25 fF and an edge takes about 80; at 2,000 the edges took 100 and detoured.
set tie_run                   32
set tie_run_load              2500.0
set tie_buffer                BUFx16f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------------------
# Setup is repaired to a small margin there, and hold to the margin of the
# tree's stage, on the extracted wires that sign-off also reads. Sign-off
# read the top's worst endpoint of run t5 3.2 ps below the flow.
set eco_setup_margin          5
set eco_area_per_period       20

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
# The router is bounded by its count of passes, which always ends a pass.
# A wall-time bound that stopped the flit check in the middle of its tenth
# pass left 9,344 violations and 8,250 wiring faults, where the whole pass
# had left about 1,100. The time bound stays only as a guard.
set droute_end_iter           [dict get {flit_check 12 queue_bank 24 rxtl 24} $level]
set droute_time_limit         4800
# Fillers of each threshold flavour, since a gap takes the implant of its
# neighbours.
set fill_cells                {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

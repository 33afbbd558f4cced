# ==============================================================================
# route.tcl : routing and fill settings of the partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set grt_layer_adjustment      0.25
set grt_congestion_iterations 100
set grt_setup_margin          5
# The flit check repairs slew and load alone on its routes. Its rows are full
# where hold wants cells, and hold repair there made no progress
# in 7 minutes on one pass.
set grt_repair_timing         [dict get {flit_check 0 queue_bank 1 rxtl 1} $level]

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
set droute_end_iter           64
# Both partitions overflow at global route in this outline, so the router is
# given a wall-time bound and the markers it leaves are counted.
set droute_time_limit         2400
# Fillers of each threshold flavour, since a gap takes the implant of its
# neighbours.
set fill_cells                {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ==============================================================================
# flit_check.tcl : layout settings of the flit check
# ==============================================================================

source [file join [file dirname [info script]] strip.tcl]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set die_area            [list 0 0 {*}$flit_check_size]
set core_area           $flit_check_core
set target_utilization  60
set min_routing_layer   M2
set max_routing_layer   M6
set clock_routing_layer M4
set macro_halo          2.0
set macro_rows          {}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The two beat copies leave from the side edges in the banks' beat segment.
# The MAC beat enters from the south edge on every sixth M5 track, centred,
# and the top's mac_ pins sit straight below.
set side_pins {
  left  beat  {beat_w_valid beat_w_desc beat_w_data}
  right beat  {beat_e_valid beat_e_desc beat_e_data}
}
set south_pins          {mac_valid mac_first mac_data}
set south_layer         M5
set south_track_step    6
set north_pins          {clk rst_n scan_en test_mode}
set north_layers        {M5}

# The north pins face the top logic above them: TLP starts at the centre,
# the transmit layer's pins towards the west edge and status towards the
# register file in the east.
set region_pins {
  top    {8.0 64.0}     {M5} {txl_}
  top    {136.0 170.0}  {M5} {beat_take_}
  top    {242.0 298.0}  {M5} {status_}
}

set pin_sides {
  mac_       bottom
  beat_w_    left
  beat_e_    right
  beat_take_ top
  txl_       top
  status_    top
  scan_      top
  test_mode  top
  clk        top
  rst_n      top
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M6 pairs at twice the banks' pitch. Most of the flit check's wiring runs
# east-west, and at 4.32 um the straps took 18% of M6, its most crowded layer.
set pdn_m5              {width 0.12  spacing 0.072 pitch 2.16 offset 1.50}
set pdn_m6              {width 0.288 spacing 0.096 pitch 8.64 offset 1.504}
set pdn_pin_layer       M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.68
# Room for wires is made by swelling cells where routes crowd, and the
# placer raises its density target to fit them. In run r5 that target rose
# from 0.68 to 0.97, and 85 of 279 bins of 10 um ended over 90% full, where
# the router left its markers. The target may rise to 0.78 at most.
set place_max_density   0.78
# The global routes of run r4 carried 1.5 times the wire capacitance that
# placement had estimated (bank, 566 sampled nets), and setup fell from
# +16 ps after the tree to -285 ps on them. Placement and the tree's repair
# estimate with wires that much heavier.
set placement_wire_scale 1.5
# Repair may spend 20% of area per 1% of period: the trees are wire-bound
# and the core has room (-84 against -97 ps placed, at the same area).
set place_area_per_period 20
set place_port_registers 1
# The router's violations gathered where the walk tables' eight-pin gates
# (AO332, OA332) stand side by side. A site on each side of them leaves the
# router room to reach their pins.
set place_padding_masters {AO332* OA332* AO333* OA333* AO222* OA222* OA331* AO331* AO33* OA33*}
# Chains run in vertical stripes, down and back up, so each starts and ends
# below its own pair of scan pins on the north edge.
set scan_stripes        vertical
set scan_chains         32
set tap_distance        25

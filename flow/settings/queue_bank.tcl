# ==============================================================================
# queue_bank.tcl : layout settings of the queue bank
# ==============================================================================

source [file join [file dirname [info script]] strip.tcl]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set die_area            [list 0 0 {*}$bank_size]
set core_area           $bank_core
set target_utilization  62
set min_routing_layer   M2
set max_routing_layer   M6
set clock_routing_layer M4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The design is drawn as the east banks see it: inner edge west, outer edge
# east. Each row of payload macros, north and south, faces its pins into four
# logic columns, one pin edge each: 15 um at the inner edge, 13.5 um between
# the first two macros, the middle pair back to back, 13.5 um before the last
# macro and 13.5 um at the outer edge. With two pin edges in one 15.5 um
# column between the pairs, that column had overflowed at global route.
# The header regfiles stand 55 um apart in the band between the rows, 22 um
# below the north row, each with its own pin column. Their pins are small
# squares, so the regfiles sit on the M4 track grid and on a multiple of
# 0.108 um, or the router finds no access point. Each pin edge also stands
# just right of a VDD strap on M5 (0.012 um), so that no strap crosses the
# pins; at 91.044 um one crossed regfile 1 1.2 um inside its edge, where
# the router left up to 201 markers.
# Names are matched as glob patterns against the instance names, in the
# order of a sort, so that the RTL's hierarchy names may change.
set macro_halo          2.0
set macro_rows {
  fakeram7_64x256 {
    {17.172  1.104   R0} {63.936  1.104   R0} {97.186  1.104   MY} {143.964 1.104   MY}
    {17.172  155.664 R0} {63.936  155.664 R0} {97.186  155.664 MY} {143.964 155.664 MY}
  }
  fakeregfile_128x64 {
    {36.072  100.080 R0} {90.072  100.080 R0} {146.232 100.080 R0}
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Side edges by segment: edge segment {ports in slot order}. Bit i of a bus
# sits at the same height on both edges, so the beat and the chain cross
# every channel straight.
set side_pins {
  left  beat  {beat_in_valid beat_in_desc beat_in_data}
  right beat  {beat_out_valid beat_out_desc beat_out_data}
  left  chain {out_hdr_valid out_data_valid out_hdr out_data}
  right chain {out_in_hdr_valid out_in_data_valid out_in_hdr out_in_data}
}
set north_pins          {clk rst_n scan_en test_mode bank_index head_ pop_}
set north_layers        {M5}

# Edges that each port prefix may use (checked on the placed design).
set pin_sides {
  beat_in_   left
  beat_out_  right
  out_in_    right
  out_       left
  head_      top
  pop_       top
  scan_      top
  test_mode  top
  clk        top
  rst_n      top
  bank_index top
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M5 and M6 straps at the platform's block pitch; M6 straps stay inside the
# core, so the 2.16 um pin strips at the side edges carry no strap.
set pdn_m5              {width 0.12  spacing 0.072 pitch 2.16 offset 1.50}
set pdn_m6              {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set pdn_pin_layer       M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.70
# The global routes of run r4 carried 1.5 times the wire capacitance that
# placement had estimated (bank, 566 sampled nets), and setup fell from
# +16 ps after the tree to -285 ps on them. Placement and the tree's repair
# estimate with wires that much heavier.
set placement_wire_scale 1.5
# Chains run in vertical stripes, down and back up, so each starts and ends
# below its own pair of scan pins on the north edge.
set scan_stripes        vertical
set scan_chains         12
set tap_distance        25

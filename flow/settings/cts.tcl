# ==============================================================================
# cts.tcl : clock tree and repair settings of the partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# LVT buffers, as the flops. The slew aim at SS keeps the clock pins under the
# 60 ps that sign-off allows at TT, and the skew bound keeps the port
# registers within 30 ps of the mean arrival.
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_slew        60
set cts_max_skew        30

# The SRAMs are clocked about one tree level ahead of the registers. Each of
# their 4,000 inputs needs 50 ps of hold (55 with the derate), while their
# outputs leave 218 ps after the clock and have hold to spare. Fed one level
# ahead, as a leaf driver is, they came 17 to 59 ps late at SS and took most
# of 12,600 hold buffers.
set cts_macro_buffer    BUFx8_ASAP7_75t_L
set cts_macro_lead      2

# Ports at most this far (um) from the partition pins they feed keep their
# nets unbuffered.
set cts_direct_reach    10.0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold is met with 6 ps in hand at both corners, as a block's hold reads 4 to
# 6 ps worse in flat timing at the top. With 15 ps the bank took 12,600 hold
# buffers (4.3% of area), most on scan paths that met by under 15 ps.
set cts_setup_margin    10
set hold_margin         6
set hold_setup_margin   5
set hold_cell_reach     10.0

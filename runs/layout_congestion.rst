=========================================
Global route overflow of both partitions
=========================================

1 What was run
==============

Run r1 had left both partitions overflowing at global route in their
outlines. The runs below took each partition from its netlist through
floorplan, placement, clock tree and global route, 4 threads each, and
changed one group of causes at a time. The baseline g0 is commit 14c2749
built again on this machine, which repeated r1's global route to within a
few edges. Each figure is the global router's own demand as a share of the
derated capacity (layer adjustment 0.25), its total wire and the number of
gcell edges it reports as congested.

2 Finding the causes
====================

The placed flit check was read net by net, and each net's half-perimeter was
charged to the first register that it reaches forwards. The largest groups
at g0 were these.

=====================================================  ============  =====================================
Nets reaching                                          HPWL          Cause
=====================================================  ============  =====================================
check tree sums (beat-1 CRC, partial CRC, syndromes)   about 250 mm  tree summed in no spatial order
tree and beat-0 input registers from ``mac_``          about 200 mm  pins on half of the south edge
beat copy registers and ports, both sides              about 300 mm  each bit crosses to both side edges
walk tables (``next``, ``next2``, ``exit``)            about 150 mm  decoded over the beat, used at the west end
beat queue entries                                     about 135 mm  eight beats written from the correction
=====================================================  ============  =====================================

The whole flit check had 1.45 m of half-perimeter and 2.17 m of global
route, against about 2.26 m of derated M2 to M6 capacity. Its horizontal
layers carried one and a half times the vertical layers' wire. The beat
copies are inherent, because every beat bit must reach both side edges.

In the bank the congestion map showed three hot zones: the 15.5 um column
between the macro pairs, which faced two pin edges of about 520 pins each in
both rows; the band just above the south macro row at both side edges, where
855 beat bits that entered beside the south row detoured into the middle
band; and the gaps of 6.7 um between the header regfiles, just under the
north row.

3 Runs and figures
==================

The flit check runs are listed below, demand per layer in percent.

=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========
Run    Change                                                      M2     M3     M4     M5     M6     Wire     Congested
=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========
g0     commit 14c2749                                              103.6  85.1   107.3  80.3   114.2  2.17 m   247,351
g1     tree by 64-bit slices, tree copy dropped, ``mac_`` pins     90.3   73.1   98.6   63.6   100.6  1.88 m   74,089
       on every sixth track over the whole south edge
g2     g1, north pin regions, beat segment from 25 um              93.8   79.2   99.4   70.8   100.3  2.00 m   76,312
g3     g1, beat segment from 25 um, M6 straps at 8.64 um           85.4   70.3   94.5   58.5   97.6   1.82 m   48,992
g4     g2, M6 straps at 8.64 um (committed)                        85.9   69.6   95.0   57.5   97.9   1.82 m   50,490
=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========

The slices and the spread pins took two thirds of the congested edges away.
The north pin regions changed little (g3 against g4), and are kept because
they face the pins to their consumers in the top. Halving the M6 straps
raised M6's capacity by 11% and took off another third.

The bank runs are listed below.

=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========
Run    Change                                                      M2     M3     M4     M5     M6     Wire     Congested
=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========
g0     commit 14c2749                                              68.7   76.9   80.9   68.3   88.0   1.81 m   86,460
b1     three columns of 18.5, 24 and 13 um, regfiles 25 um apart   67.0   76.2   78.9   67.4   86.8   1.80 m   121,052
b2     four columns of 15, 13.5, 13.5 and 13.5 um, one per pin     66.2   80.1   78.4   69.3   85.3   1.81 m   65,380
       edge, regfiles 25 um apart
b3     b2, beat segment from 25 um, regfiles 20 um lower           68.0   76.5   79.8   62.6   77.2   1.74 m   41,790
b4     b3, regfiles 55 um apart (committed)                        70.9   80.7   80.6   67.3   80.4   1.81 m   24,901
=====  ==========================================================  =====  =====  =====  =====  =====  =======  ==========

A wider middle column alone (b1) made the outer column too narrow and the
overflow worse. Four columns, one for each pin edge, and fewer beat bits
beside the south row took off most of it.

4 What remains
==============

The flit check still asks for 95% of M4 and 98% of M6. Its walk tables sit
at the west end, whatever the north pins, and most of the remaining hot
gcells lie there. A flit check that is taller and narrower, within the plan's
limit of about 100 um, would move demand from the horizontal layers, which
are full, to the vertical ones, which are at 58 to 70%; it changes the strip
and the die, and was not tried. The bank's remaining hot spots are the
regfiles' pin columns and the band under the north row at the inner edge,
where the chain segment reaches the north macro row.

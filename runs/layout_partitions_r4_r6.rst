==============================================
Partitions with wires as routed: runs r4 to r6
==============================================

1 What was run
==============

Runs r4 to r6 took both partitions from the frozen RTL (commit b03f2b1)
through the layout flow with four threads a stage. Run r4 held the port
buffers at their pins and moved the flit check's output registers to their
pins; it was judged at global route and stopped there. Run r5 added the
heavier wire estimate at placement and opened SLVT to repair (commit
6c52259), stitched the scan chains again after the register move (commit
7b48d05) and added the ECO stage after detailed route. Run r6 is the bank of
run r5 with header regfile 1 moved by 0.972 um (commit a87596f). The
partitions held by the top's run t2 are the flit check of run r5, with its
ECO stage as committed in a5dbe87, and the bank of run r6.

The sign-off command ran in full on the flit check of run r3 (its database
of commit a6c0373), on the bank of run r6 and, at commit 8eb0a6e's
configuration, on the flit check of run r5 (section 5).

2 Results
=========

The table below gives the flow's figures at SS, in ps and ns, at global
route after its repair and on the extracted routes after the ECO stage.

===============================  =================  =================  =================  =================
Figure                           Bank r3            Bank r6            Flit check r3      Flit check r5
===============================  =================  =================  =================  =================
Global route setup WNS / TNS     -217 / -229 ns     -85 / -1.81 ns     -290 / -596 ns     -45 / -1.53 ns
Overflow (tracks / gcell edges)  21,113 / 17,509    20,324 / 17,196    79,087 / 62,649    77,886 / 60,857
Routed setup WNS / TNS (SS)      not timed          -24.2 / -0.05 ns   not timed          +8.4 / 0
Routed hold WNS SS / FF          not timed          +18.3 / +7.0       not timed          -7.9 / -12.4
Router DRC violations            12                 0                  1,704              7,993
Cell area (um2), utilization     26,826, 71%        26,808, 71%        20,051, 74%        20,391, 75%
SLVT share after placement       1.3%               19.2% (r5)         0.9%               17.9%
===============================  =================  =================  =================  =================

Runs r2 and r3 were timed by the route stage without wires (see the record
of run t1), so only their sign-off figures compare.

Sign-off on the bank of run r6 passed lock, size, placement, structure,
design, grid, equivalence, crossings, LVS, RTL, parasitics, corners,
macros, coverage, bench, DRC, routing, mutants, exceptions, constrained and
SDC. It missed hold by 3.5 ps at SS on one input path (``beat_in_data[628]``
to ``beat_out_data[628]``), slew on three pins at SS (worst 0.377 ns against
0.32 ns) and one at TT and FF, and clock slew at TT on 2 of 18,186 clock
pins (62.8 ps against 60 ps). Setup passed at every corner, where run r3
had missed by 130 ps at 57 input ports. The power, IR and gate simulation
items passed; they had been listed from runs r2 and r3.

The full sign-off of the flit check of run r3 passed 13 groups, among them
bench, coverage, gate simulation, equivalence, RTL, crossings, power, IR,
electrical, clocks, SDC, constrained and exceptions. It missed setup by
152 ps in the walk tables and 147 ps at the ``beat_e_data`` outputs, hold
by 13 ps at FF on 429 scan inputs, LVS (203 shorts and one open, the
router's violations), DRC (44 M4 spacing markers and six more, in the walk
tables' cluster), routing (the same places), parasitics (the one open net)
and mutants (25 of 30).

3 Causes and fixes
==================

**Wires heavier than placement thought.** On the bank's global route of run
r4, 566 sampled nets carried 1.53 times the wire capacitance that placement
had estimated (see the sizes and margins document, section Wire estimate
at placement). Setup fell from +16 ps after the clock tree to -285 ps on
the routes. Placement and the tree's repair now estimate with the mean wire
scaled by 1.5, and repair may use SLVT. The bank's global route went from
-132 ps (TNS -45.1 ns) to -73 ps (TNS -0.59 ns) at 0.5% more area, and the
flit check's from -290 ps (TNS -596 ns) to -45 ps (TNS -1.5 ns).

**Output registers far from their pins.** The flit check's beat copies
stood anywhere between the centre and their edge: ``beat_e_data[149]``'s
register sat at x = 9.6 um, 296 um from its pin, behind a chain of four
rebuffers. Run r4 moved only 700 registers, since it followed one inverter
and the placer had already added rebuffer chains; following the whole chain
moved 2,405. Left in the scan chains of the first placement, the moved
registers then drew two scan wires each back across the partition: the
placed wire grew from 1.32 to 1.79 m and the first global routes overflowed
by 893,567 tracks. Stitching the chains again after the move brought the
wire to 1.35 m and the overflow back to that of run r3.

**Port buffers beside their loads.** Inserted before the timing-driven
placement, the bank's input buffers had been moved to their loads, so the
port still drove 39 fF. They now go in after it and are held at their pins.

**Router markers at header regfile 1.** Run r5 left 231 markers, 201 of them
at x = 91.1 um, the pin edge of regfile 1, where a VDD strap on M5 crossed
the regfile 1.2 um inside its edge. The other two regfiles stand 0.012 um
right of a strap and had none. Moved to the same place in the strap
pattern, the bank of run r6 routes clean once the ECO stage's passes have
run (the route stage itself ended on 358).

**ECO stage.** On the extracted routes, the bank's ECO stage added 2,156 hold
buffers and resized cells, routed 813 nets again and took setup from -41.9
to -24.2 ps and hold at FF from -2.0 to +7.0 ps. On the flit check of run
r5 the same stage added 4,131 hold buffers into full rows; routing their
8,698 nets again took the router from 8,930 to 60,222 violations and setup
from +8.4 to -59.0 ps. The flit check's ECO stage now leaves hold to the
tree's repair; its passes took the violations from 8,930 to 7,993.

4 What failed or was not checked
================================

- The flit check of run r5 routes with 7,993 violations. The walk tables'
  cluster moved from x 90 to 120 um in run r3 to x 30 to 60 um (y 30 to
  75 um, 31% more cells in that box than run r3 had there) and a second
  cluster formed at x 240 to 300 um. The site padding of the eight-pin
  gates did not keep the cluster from forming.
- The flit check of run r5 misses hold by 12.4 ps at FF in the flow (TNS
  -1.07 ns).
- The bank's remaining setup miss in the flow (-24.2 ps, three chain inputs
  whose capture register is clocked 82 ps before the mean) passed at
  sign-off.

5 Sign-off of the flit check of run r5
======================================

The first run (``signoff run signoff/flit_check.toml -j4 --record``) found
that the GDS of run r5 did not match its database: 768,980 wires and 34,091
cells differed, because the GDS had been merged at 08:12 and the last ECO
stage and final had run at 08:48. It was stopped, the GDS was merged again
from the final DEF, and the run was repeated, alone with the top's runs on
the machine. It took 2.3 hours and ended in FAIL, with 20 groups passed.

=====================  ==========================================================
Group                  Result
=====================  ==========================================================
Setup                  passes at every corner in both modes, +20.2 ps at SS
Hold                   -10.9 ps at SS (6 endpoints, ``mac_data`` into the ingress
                       registers), -14.2 ps at FF (576 endpoints, 1.66 ns in all,
                       mostly scan inputs)
Electrical, clocks     pass (worst slew 0.301 ns against 0.32 ns, port skew 25.8 ps)
Power, IR              51.9 mW; IR passes on both rails
Routing                9,902 router markers and 1,291 shorts in the two clusters,
                       no open net (run r3: one)
DRC                    266 markers on 62 of 310 windows (197 M4.S.2), in the clusters
LVS                    483 shorts, where the router left markers; no open net
Mutants                25 of 30 caught, 26 needed; control 20 of 20
Others                 gate simulation, equivalence, RTL, crossings, SDC, constrained,
                       exceptions, structure, placement, grid, corners and parasitics
                       pass; the record row is written
=====================  ==========================================================

Against run r3, setup went from -152 ps to +20.2 ps and the open net is
gone, while the router markers grew with the denser clusters. At the end of
run r5, cells cover 93% of the area in x 255 to 285 um, y 30 to 60 um and
70% in x 30 to 60 um, y 30 to 75 um, against 61% in the middle of the
partition; the clusters already stood at 88% and 66% after placement, where
the placement density target is 0.68. The router's own advice on a further
pass is more room at those places.


==========================================
Partitions routed again: runs r2 and r3
==========================================

1 What was run
==============

Run r2 took both partitions from synthesis to GDS and their hand-off views
with the reworked check tree, the spread ``mac_`` pins, the bank's four pin
columns and the credit changes of commit 75f403d, the bank with its
regfiles on the track grid (commit c7ed62b). Sign-off ran in full on the
bank. Run r3 added a buffer at every partition port (commit d34fd0c). Its
flit check route was first stopped by the 40-minute bound in the middle of
a pass and was routed again with the router bounded by passes (commit
a6c0373); the figures below are from that route. Sign-off ran on r3 for
parasitics, slack, electrical, routing and clocks. Every stage ran with 4
threads.

2 Results
=========

The table below gives the flow's figures of the final databases (setup and
hold from the flow's own extraction) and sign-off's where it ran.

=====================================  ===============  ===============  ===============  ===============
Figure                                 flit_check r2    flit_check r3    queue_bank r2    queue_bank r3
=====================================  ===============  ===============  ===============  ===============
Congested gcell edges at global route  80,896           79,087           21,757           17,895
Router DRC violations                  1,932            1,704            3                12
Unrouted nets, wiring faults           0, 50            0, 31            0, 0             0, 0
Setup WNS SS / FF (flow)               +88.2 / +206.6   +110.9 / +221.1  +87.9 / +214.2   +100.8 / +227.3
Hold WNS SS / FF (flow)                -56.3 / -35.1    -29.4 / -22.6    -47.1 / -30.0    -43.4 / -28.5
Cell area, utilization                 20,269 um2, 75%  see 4            26,240 um2, 69%  26,826 um2, 71%
Route stage wall time                  2,446 s          3,266 s          2,115 s          about 2,400 s
=====================================  ===============  ===============  ===============  ===============

Run r1's flit check had left 200,694 router markers and the bank 24,887. The
bank's full sign-off on r2 passed lock, size, structure, design,
crossings, LVS, placement, grid, RTL, equivalence, parasitics, corners,
macros, DRC, clocks, SDC, exceptions and constrained. It failed on three
router markers at the pin edge of regfile 1, 84 slew misses and 612
unbuffered ports, setup at input ports (-144 ps on ``out_in_data[270]``,
325 endpoints) and output ports (-46 ps), and on every item that runs the
workload (testbench, coverage, mutants, gate simulation, power, IR), since
the testbench's credit model was then still being brought to the caps.

3 Causes and fixes
==================

The bank's worst setup path on r2 started at an input port that drove 37 fF
of its own wire across the bank under sign-off's weak port driver:

.. code-block:: text

   0.4850    0.8490 ^ input external delay
   0.1775    1.0264 ^ out_in_data[270] (in)
   0.1200    1.1465 v rebuffer1457/Y (INVx1_ASAP7_75t_L)
  -0.1445   slack (VIOLATED)

Run r3 buffers every port. The unbuffered ports and the output-port misses
are gone, and the input-port misses fell to 57 endpoints, but the worst is
still -130 ps: the placer moved each input buffer beside its loads, so the
port still drives 39 fF. The buffers must be held at their pins before the
timing-driven placement; that is not done yet. Hold at FF reads -1.6 ps on
seven scan inputs at sign-off, where the flow's 6 ps margin read them met.

The flit check's router markers lie almost all in one box of about 40 x
60 um (x 80 to 120, y 40 to 100), where the walk tables' logic gathers, with
its many complex gates (AO332, OA332, OA222). The rest of the partition
routes clean. A route stopped by a wall-time bound in the middle of a pass
had left 9,344 violations and 8,250 wiring faults, so the router is now
bounded by passes.

4 What failed or was not checked
================================

- The flit check's full sign-off did not run on r2 or r3. On r3 it ran
  parasitics, slack, electrical, routing and clocks. Its extraction and
  timer now read the partition (on run r1 the timer had rejected the SPEF):
  one net of 136,359 lacks parasitics; setup misses by 152 ps at SS on
  ``u_walk_prep.next2_q[180]`` to ``u_walk.entry_q[3]`` (863 endpoints) and
  by 147 ps on the output ``beat_e_data[267]`` (234 endpoints); hold misses
  by 13 ps at FF on 429 scan inputs; electrical passes. Routing and clocks
  had not ended when this record was written.
- The bank's sign-off on r3 ran only parasitics, slack, electrical, routing
  and clocks; the other checks passed on r2.
- The workload-driven items (power, IR, gate simulation) did not run on r3.

======================================================
Hold repair with a setup margin: r8, t6, t7 and trials
======================================================

1 What was run
==============

Run r8 took both partitions from their placed databases of run r7 through
the layout flow again, four threads a stage, with the hold repair of commit
7f1f704. The flit check's ECO stage ran at commit 616948b. Run t6 took the
top from a new synthesis to GDS at commit 7f1f704 with both partitions of
run r7. Run t7 did the same at commit 616948b with the flit check of run r8
and the bank of run r7, since the bank of run r8 did worse than its run r7
(section 3). Trials that were stopped at global route, or whose ECO stage
ran on a scratch copy, are named in sections 3 and 4.

The sign-off command ran on the tops of runs t6 and t7 (every check but
DRC; the run of t6 was stopped once t7 was built), on the flit check of run
r8 in full, and again on the mutants of the flit check of run r7. Its DRC
ran on the top of run t5, whose grid the later tops share.

2 Causes and fixes
==================

**Setup behind hold cells.** Run t5 missed setup by 0.25 ps at SS on
``mac_data[208]`` into the flit check, behind a BUFx2 and an HB2xp67 that
hold repair had put on the input. Hold repair ran with no setup margin, so
by its own estimate it could take a path to zero slack, and sign-off read
the top's worst endpoint 3.2 ps below the flow. Hold repair now keeps 5 ps
of setup at every stage (``hold_setup_margin``), and the ECO stage repairs
setup to 5 ps.

**Delay cells far from their loads.** The bank's 16 slews at sign-off of
run r7 were HB1xp67 delay cells that hold repair had put beside their
drivers, each driving 35 to 45 um of wire to an SRAM's write data pin. Each
hold cell that stands over 10 um from its loads now goes to their centre
before legalization (87 cells in the bank's global route stage of run r8,
147 in the flit check's ECO stage), and the driver, sized for that wire
before, drives it again. The stray delay cells that hold repair leaves on
setup and slew fixes are made BUFx2 inside the repair itself, before
placement and routing see them, instead of in the ECO stage.

**Flit check hold.** The flit check of run r7 read hold -9.8 ps at FF on
98 scan inputs at sign-off, where the flow had read -4.9 ps and 658
endpoints under the 6 ps margin on its routes. Its ECO stage now repairs
hold as the other levels do. In run r8 it added 2,327 buffers for 644
endpoints and routed 905 nets again besides those, and the flow's hold at
FF rose from -4.9 to +4.9 ps.

**ECO setup by sizing.** New cells on the routed database land where the
locked rows leave room. A bank trial with a setup margin of 15 ps added 835
buffers there and read -71.7 ps once routed, 87 ps below the repair's own
aim. The ECO stage now sizes only, with an area price of 20% per 1% of
period.

3 Results
=========

The table below gives the flow's figures at SS (setup, hold) and FF (hold)
in ps, after the ECO stage, on the extracted routes.

=============================  =====================  =====================  =====================  =====================
Figure                         Flit check r7          Flit check r8          Bank r7                Bank r8
=============================  =====================  =====================  =====================  =====================
Overflow at global route       52,758 tracks          55,507 tracks          20,703 tracks          21,342 tracks
Router violations, ECO stage   5,869                  7,691 (9 wiring        0                      0
                                                      faults)
Setup SS / hold SS / hold FF   +19.4 / -0.8 / -4.9    +6.5 / +8.8 / +4.9     +5.8 / +18.9 / +8.1    -13.1 / +24.5 / +9.6
Pins over the slew limit (SS)  0                      0                      31                     19
Cell area um2, utilization     20,297, 75%            20,473, 76%            27,096, 71%            27,111, 71%
=============================  =====================  =====================  =====================  =====================

Overflow is the global route's last count in the stage, after its repair.
The flit check's route stage's own log of run r8 was
overwritten by a stopped second run of the stage, so its router count
before the ECO stage is not kept.

In the bank of run r8 the hold cells no longer drive long wires, but the
detailed routes before the ECO stage read setup -66.3 ps at SS (run r7:
-17.0 ps), on the output chain's inputs, which cross the bank from the
outer edge to registers beside the inner edge through weak rebuffers (an
INVx2 drove 20 fF in 224 ps). The ECO stage was tried three more times on
a copy of those routes, none better than run r7:

=======================================  ============  ==========  ===========  ==========
ECO stage of the bank on the r8 routes   Setup SS      Hold FF     Slews (SS)   Router
=======================================  ============  ==========  ===========  ==========
Buffers allowed, margin 5 ps (r8)        -13.1         +9.6        19           0
Upsized slew drivers, margin 15 ps       -71.7         +7.7        11           55, 9 faults
Upsized slew drivers, margin 5 ps        -31.2         +9.6        5            0
Sizing only, margin 5 ps                 -24.0         +9.6        18           0
=======================================  ============  ==========  ===========  ==========

Upsizing the 26 drivers of slew violators loaded their own drivers, and the
setup repair then added 686 to 835 buffers. A further slew repair after
hold repair in the global route stage found 3 violations by its own
estimate where the stage's report then listed 96, so it was stopped at
global route and left out. The bank of run r7 stays in the top.

The tops of runs t6 and t7 ended router-clean. The table below gives
their flow figures in ps, against run t5.

=============================  ==============  ==============  ==============
Figure                         Top t5          Top t6          Top t7
=============================  ==============  ==============  ==============
Flit check, bank               r7, r7          r7, r7          r8, r7
Overflow at global route       224 tracks      219 tracks      226 tracks
Setup SS                       +2.9            +7.4            +13.7
Hold SS / hold FF              +24.5 / +8.2    +18.6 / +3.6    +27.0 / +10.1
=============================  ==============  ==============  ==============

The hold of run t6 at FF stops at ``mac_data[223]``, where hold repair
keeps the setup margin.

4 Placement trial on the flit check
===================================

A read of the flit check's global routes of run r7 gave 904 mm of
east-west wire against about 985 mm of capacity, and 125% of the tracks at
x = 95 um. The two beat copies cross every column (1,169 tracks, 36% of the
east-west capacity), which the pin sides fix. The walk tables of
``u_walk_prep`` add 1,030 to 1,450 tracks at x 55 to 105 um and hold 78% of
the cell area of the window where 89% of the router's markers stand (x 85
to 110 um, y 45 to 90 um). Of the tables' 1,451 tracks at x = 95 um, 1,016
belong to nets that go from one source to several of the 32 output slices.
Region fences around the tables raised the overflow of a scratch copy to
97,000 tracks and more, and cell padding changed nothing.

Spreading the cells again around the output registers after they are moved
to their pins had taken a scratch copy of the tree's database from 58,410
to 41,636 tracks of overflow, without timing. In the flow, as a timing- and
routability-driven placement of its own (a trial), placement setup rose
from +24.3 to +41.1 ps, but the first global route read 60,013 tracks
(run r8: 57,566 at the same point), so the trial was stopped and left out.

5 Bench against surviving mutants
=================================

The top's mutant check of run t6 passed with three survivors, and the
bank's of run r7 with two that the top's bench meets where the bank stands.
Each was built by hand on a copy of the RTL, with every reading of the
report's line, and run against the bench. The bench now catches three of
them, and the other two are equivalent in functional operation:

======================================  ===============================================  ==========================
Mutant                                  Outcome                                          Run that fails on it
======================================  ===============================================  ==========================
``rt_issue.sv:219``, bit 1 of a         caught: non-posted TLPs of two lines (33 to 36   ``dense``
non-posted head's lines stuck at 0      DW) issued behind 0 to 3 reads, at each
                                        look-ahead offset
``rt_fc_return.sv:164``, bit 5 of a     caught: 512-byte writes and 128-DW completions   ``credits``
data credit take stuck at 0             at every start slot of a fresh beat
``qb_seg_ctrl.sv:281``, RO bit never    caught: a counter that reads unknown fails, and  ``ordering``
loaded                                  a held completion without RO must leave the
                                        RO-held counter at 0
``rt_fabric_out.sv:101``, class record  equivalent: stage 0 is still reset, so the       --
shifts during reset                     later stages hold 0 after 4 reset edges, and
                                        the minimum reset is 16 cycles
``qb_seg_ctrl.sv:220``, bit 13 of the   equivalent: a payload segment that starts past   --
line buffer's keep mask stuck at 0      position 0 and does not complete its line
                                        always covers position 13
======================================  ===============================================  ==========================

Before this, the bench took an unknown value of the RO-held counter as a
pass. Every one of the ten bench runs passes on the RTL.

6 Sign-off
==========

The flit check of run r8 (``signoff run signoff/flit_check.toml -j 4
--record``) passed 21 groups, setup and hold at every corner and mode among
them, and ended::

    SIGNOFF FAIL flit_check (not signed off): 21 passed; failed: slack; open: mutants, routing, drc, lvs

Slack failed only on its pending row for hold, which nothing failed under
any more (removed since). The table below sets its figures against run r7's.

=====================  ==============================  ==============================
Group                  Run r7                          Run r8
=====================  ==============================  ==============================
Setup                  +38.2 ps at SS                  +20.2 ps at SS, met at every corner
Hold                   -9.8 ps at FF (98 endpoints,    +2.0 ps at FF, +7.1 ps at SS, met
                       scan inputs), -2.8 ps at SS     at every corner in both modes
Routing                7,307 markers, 1,111 shorts     9,525 markers, 1,368 shorts
DRC                    405 markers                     434 markers, in two clusters
LVS                    453 shorts                      554 shorts
Power                  50.4 mW                         50.7 mW
Mutants                25 of 30                        25 of 30 (bench of commit 000cec7)
=====================  ==============================  ==============================

Hold is met at the cost of routing: the 2,327 hold buffers of the ECO stage
brought 3,214 nets to route again in full rows, and the router's markers
rose from 5,869 to 7,691 in the flow, now in two clusters (x 30 to 60 um and 85 to 110 um), both
in the walk tables' columns.

The top of run t7 (``signoff run signoff/rxtl.toml`` with every group but
DRC, ``-j 6``) passed lock, size, structure, equivalence, design, bench (14
of 14), gate simulation, coverage, mutants, RTL, placement, crossings,
grid, macros, LVS (7 of 7), electrical (13 of 13), parasitics, slack (36 of
36) and corners, and power (4 of 4, with the flit check at the 50.68 mW of
its run r8). Setup and hold are met at every corner in both modes:

========  ===============  ===============
Corner    Setup (func)     Hold (func)
========  ===============  ===============
SS        +12.8 ps         +26.9 ps
TT        +171.2 ps        +17.6 ps
FF        +248.4 ps        +9.4 ps
========  ===============  ===============

It then passed clocks, SDC, constraints, exceptions, IR, routing and goals,
and ended::

    SIGNOFF PARTIAL rxtl (not signed off): 27 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

IR read 0.33% on VDD (2.32 mV) and 0.39% on VSS (2.70 mV) against 1.7%,
and ``make ir-sum`` on its report and the partitions' gave 0.62% on VDD
and 0.63% on VSS against 2.5%. Goals were judged for the first time at the
top (both bench throughput figures at 128 bytes per cycle). Levels stays
open: the flit check's run r8 and the bank's run r7 both end in FAIL on
pending rows that nothing failed under any more. Run t6 had read setup
+9.6 ps at SS and hold +9.6 ps at FF before it was stopped.

DRC of the top ran on run t5 alone (``--only drc,antenna``), over 520 of
its 2,599 windows in 2.7 hours::

    OPEN  drc          3 of 8 items passed, 9722 s
            fail rule/M4.S.2: 226 of 'Min. horizontal spacing between M4 : 40nm' at (514.03, 76.72) in rxtl, ...

All 284 markers (226 M4.S.2, 36 M5.S.2, 4 M6.S.2, 8 V4 and 10 V5 spacing)
lie at x 506 to 515 um, y 69 to 77 um, inside the flit check where its own
run r7 has its markers. The 15,618 markers of run t2 in the grid's M6 to M9
via stacks are gone.

The mutants of the flit check of run r7 were run again (``--only
mutants``) with the command of version 1.6d: 25 of 30 caught, the same
five survivors.

Flat timing of run t7 (``make flat-timing``, the flit check of run r8 and
the bank of run r7 in place) passed in every session: functional setup
+6.6 ps and hold +8.8 ps at SS, functional hold +5.0 ps at FF (run t5:
-5.0 ps, on a scan input inside the flit check of run r7), shift hold
+13.1 ps at SS and +6.0 ps at FF. The worst boundary paths stand at +22.3 ps
(setup, ``mac_first``) and +13.2 ps (hold at FF).

7 What failed or was not checked
================================

- The flit check still routes with thousands of violations in the walk
  tables' columns. A placement of the tables' second step as an array, one
  row band per output slice, would turn the broadcast nets north-south; it
  has not been tried.
- The bank of run r8 misses setup in the flow, and its slews on the output
  chain's long wires remain (the hold cells' slews are gone). The bank in
  the top is that of run r7, built by the scripts of commit f78c66d.
- The top of run t7 holds the bank of run r7, whose views were written at
  commit f78c66d, and the top and flit check of the flow of commit
  616948b. The ECO stage of run t6 also held an upsizing pass for slew
  violators that found none and was removed before commit 616948b.

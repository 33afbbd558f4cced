=============================================
Top level with buffered MAC inputs: t3 and t4
=============================================

1 What was run
==============

Runs t3 and t4 took the top from its synthesized netlist of run t2 to GDS,
with the flit check of run r5 and the bank of run r6, four threads a stage.
Run t3 placed the flit check 3.84 um higher, buffered every top input at its
pin and built the grid with M7 straps and the bump pads (commits a91085d and
6212c04); from the clock tree on, each stage read the constraints again once
its wires were known (commit dd15012). Run t4 kept the placement and tree of
run t3 and went from global route to GDS with the tie runs of commit
82fa2cb, after six trials of the tie runs at global route. The partitions'
views and GDS are those of runs r5 and r6; the flit check's GDS was merged
again from its final DEF first, because the one of run r5 predated its last
ECO stage (see section 4).

2 Results
=========

The table below gives the flow's figures at SS (setup, hold) and FF (hold),
in ps, against run t2.

==========================  ======================  ======================  ======================
Stage                       t2                      t3                      t4
==========================  ======================  ======================  ======================
Clock tree, after repair    +9.5 / -41.0 / -19.8    -1.8 / +21.6 / +6.8     as t3
Global route, after repair  +11.2 / -93.0 / -48.0   +7.0 / +23.2 / +7.8     -33.1 / +20.8 / +7.6
Route                       +9.8 / -70.3 / -40.8    not read                -28.2 / +17.6 / +5.6
ECO stage and final         +9.8 / -70.3 / -40.8    +4.7 / +25.3 / +10.0    +7.4 / +22.2 / +8.5
Overflow at global route    9 tracks                25 tracks               48 tracks
Router violations           0                       0                       0
==========================  ======================  ======================  ======================

The 1,026 ``mac_`` input buffers and 3,073 hold buffers of run t4 stand in
the new rows under the flit check (6,491 hold buffers in the top in all),
where run t2 had found no row and taken back every hold buffer it tried.
Run t3's first global route read -80.1 ps at SS on ``mac_first``: the input
budget counted from a register picked as the constraints were
read, before any wire, whose arrival on the routes stood 882 ps against a
mean of 742 ps. Read again after the global route, the budget counted from
the mean and the stage read +7.0 ps.

The tie runs were tried at global route as below. Slews are the worst after
the stage's repair, at SS, on the outer banks' chain inputs; the count is
of the slew violations listed before and after the repair.

=====================================  ==========  ===========  ==========
Run rule (t4 trials)                   Tie cells   Worst slew   Listed
=====================================  ==========  ===========  ==========
32 pins, BUFx4 (t2, sign-off)          85          988 ps       986 pins
16 fF, BUFx4                           325         862 ps       not kept
48 fF, BUFx16f                         105         483 ps       1,058
32 fF, BUFx16f                         155         386 ps       424
24 fF, BUFx16f                         205         622 ps       226
2,000 fF um, BUFx16f                   201         647 ps       89
2,500 fF um, BUFx16f (t4)              161         328 ps       20
=====================================  ==========  ===========  ==========

Sign-off on run t4 came in three parts. The full run
(``signoff run signoff/rxtl.toml -j4 --record``) passed lock, size,
structure, equivalence, design, bench, coverage and gate simulation, and
was then stopped by the kernel for lack of memory, while the flit check's
sign-off and flat timing ran beside it. A second run took the layout and
timing groups (``--only slack,electrical,clocks,ir,lvs,routing,levels,``
and the rest of the layout and constraint groups) and a third the DRC
alone, each with its own output folder.

==============================  =============================================  ==========================
Group                           Run t4                                         Run t2
==============================  =============================================  ==========================
Slack                           passes in both modes at every corner           hold -48.1 ps at SS
Electrical                      passes (tie-net slews, port buffers)           986 slews, 1,038 ports
LVS                             passes                                         one short
Crossings                       passes, the scan inputs listed as static       80 unlisted
Power                           passes, flit check 51.87 mW and each bank      banks only
                                84.83 mW from their own runs
Clocks, SDC, constrained        pass                                           pass (after stale rows)
Parasitics, corners, placement  pass                                           pass
IR                              VDD 4.60% (32.2 mV) against 1.7%, worst at     VDD not judged, VSS 5.82%
                                the flit check; VSS not judged                 at every bank's centre
==============================  =============================================  ==========================

Flat timing (``make flat-timing``) read setup +7.8 ps and hold +6.6 ps at
SS in functional mode, with every path across a level boundary met (hold
at the boundaries +42.3 ps at SS and +17.8 ps at FF). It missed hold by
12.4 ps at FF in functional mode and by 0.4 ps at FF in shift mode, both on
scan paths inside the flit check, which its own sign-off also misses.

3 Causes and fixes
==================

**Tie runs.** Some chain inputs of a bank carry up to 15 fF of the bank's
own wire to their port buffer, so a run of 32 pins could hold 134 fF. Every
run of an outer edge starts in the north band and comes down the 1.7 um
strip beside the die edge, on M7 where it can. With 16 fF runs a net of 11
pins, 71 um from its buffer, read 64 fF of wire: the crowded strip had sent
it on a detour of about 430 um. Below about 80 runs an edge the wire stays
straight, and then the far runs must hold less capacitance than the near
ones, which a bound on capacitance times distance gives. The last 20 pins
over the limit stand 7 to 19 ps over it at the global route's estimate.

**Grid.** The M7 straps of 0.544 um under the M9 straps replace the M7 pads
that the M6 to M9 stacks left, and the M6 to M7 cuts now stand at a pitch of
0.34 um. The partitions' M6 pins land on the M7 straps.

4 What failed or was not checked
================================

- The flit check's GDS of run r5 had been merged before its last ECO stage
  and final (08:12 against 08:48), so run t2 and the first sign-off attempt
  of run r5 read a GDS that did not match the database. The sign-off of the
  flit check found it (768,980 wires and 34,091 cells that differ) and was
  stopped; the GDS was merged again from the final DEF and both the flit
  check's and the top's sign-off were run on it. Run t2's DRC markers inside
  the flit check and its LVS short may come from that GDS.
- The flit check's router violations stay as in run r5. Going on from its
  routed database with 40 more router passes (outside the flow) left 7,990
  of them, and the router reported that it gave up on the same cells: the
  clusters need room, not passes.
- The second run had not judged VSS, routing, exceptions or levels, and the
  DRC run had covered 174 windows, when both were stopped at the end of the
  session. Those items of run t4 are unjudged; the pending rows keep run
  t2's figures and say so. The full run's mutants did not finish either.
- The VDD drop of 4.60% stands worst at the flit check's instance, which
  the run now charges with the 51.9 mW of the flit check's own run. With
  the M7 straps and the bump pads the banks read 8.6 to 14.7 mV, where
  run t2 read 40.7 mV on VSS. The drop is still 2.7 times the top's share,
  and its cause was not examined in this run.


===========================================================
Placement density, delay cells and supply pieces: r7 and t5
===========================================================

1 What was run
==============

Run r7 took both partitions from the frozen RTL (commit b03f2b1) through the
layout flow again, four threads a stage, with the changes of commits 506a7a1
to 56b80fd. The flit check's ECO stage ran at commit 01104da; run again at
56b80fd outside the flow, it wrote the same final DEF (same SHA-256), since
that commit changes only the bank's and the top's hold repair in the stage.
Run t5 took the top from a new synthesis, which reads the partitions' new
timing views, to GDS with the flit check and the bank of run r7. The sign-off command ran on the DEF
of run t4 with the new abstracts (its ir check only), then in full on the
flit check and the bank of run r7, and in parts on the top of run t5
(section 4).

2 Causes and fixes
==================

**Flit check placement.** The router's markers of run r5 stood in two
clusters where cells covered 70% and 93% of the area. Placement was run
again with the density of each 10 um bin printed after every step. The first
global placement left no bin over 71%. The timing- and routability-driven
placement that follows swells cells where routes crowd, and to fit them it
raised its density target step by step::

    [INFO GPL-0079] New target density: 0.7714
    [INFO GPL-0079] New target density: 0.8565
    [INFO GPL-0079] New target density: 0.9329
    [INFO GPL-0079] New target density: 0.9698

so that 106 of 279 bins ended over 80% full and 69 over 90%, every cell
packed as tightly as the swollen ones. The target may now rise to 0.78 at
most (``place_max_density``). After that placement 4 bins stood over 80%.
The later steps, which put the beat copies' output registers and port
buffers at the side edges, still fill the bins along those edges.

**Hold cells.** The flit check of run r5 held 10,752 BUFx2 and BUFx4 for
hold, because the bar on fractional drives also barred the kit's HB delay
cells. At FF an HB4xp67 delays 34 ps on 0.102 um2, a BUFx2 13 ps on
0.073 um2. Hold repair before detailed routing may now take them.

Hold repair also rebuffers for setup and slew with the cells that it is
given. The first bank of run r7 read setup -11.7 ps and 20 slews over
0.32 ns at sign-off, behind an HB1xp67 that hold repair had put in as a
slew buffer (21.7 fF, a 507 ps edge). Its ECO stage with ``repair_design``
added seven buffers where the locked rows left room and read -113 ps in the
flow. With the stray delay cells made BUFx2 but hold on the routed database
still repaired with delay cells, sign-off read -44.3 ps and 20 slews, the
worst behind a delay cell that left a 0.51 ns edge. The ECO stage now makes
every delay cell that hold repair did not name as its own a BUFx2 (15 in
the bank, 7 in the top) and repairs hold on the routed database with
buffers.

Hold repair on the flit check's global routes was tried once more and
stopped: in its full rows the first pass took hold from -42 to -78 ps as
the new cells pushed others aside, and four passes added 10,358 cells.

**Supply pins of the abstracts.** The top's IR analysis draws a hardened
block's current at the centre of each of its supply pin shapes. The flit
check's abstract gave eleven M6 straps 301.6 um long, so its 74 mA went into
eleven points in its middle column, and run t4 read its worst VDD drop
there. The abstracts now give each strap as pieces one M7 strap pitch
(10 um) long. The sign-off command's ir check on the DEF of run t4, with the
abstracts of the flit check of run r5 and the bank of run r6 written so,
read::

    drop/VDD pass 0.38629 % (at most 1.7), 2.7 mV at clkbuf_0_clk (558.414, 1.35)
    drop/VSS pass 0.44157 % (at most 1.7), 3.09 mV at clkbuf_0_clk (558.414, 1.08)

where the whole straps had read VDD 4.60% (32.2 mV) at the flit check.

3 Results
=========

The table below gives the flow's figures at SS (setup, hold) and FF (hold)
in ps, on the extracted routes after the ECO stage, against the runs that
the top held before.

=============================  =====================  =====================  =====================  =====================
Figure                         Flit check r5          Flit check r7          Bank r6                Bank r7
=============================  =====================  =====================  =====================  =====================
Overflow at global route       77,886 tracks          52,758 tracks          20,324 tracks          20,703 tracks
Die asking over 100% at grt    63%                    50%                    --                     32%
Router violations, route       8,930                  6,197                  --                     421
Router violations, ECO stage   7,993                  5,869                  0                      0
Setup SS / hold SS / hold FF   +8.4 / -7.9 / -12.4    +19.4 / -0.8 / -4.9    -24.2 / +18.3 / +7.0   +5.8 / +18.9 / +8.1
Cell area um2, utilization     20,391, 75%            20,297, 75%            26,808, 71%            27,096, 71%
=============================  =====================  =====================  =====================  =====================

The top of run t5 ended router-clean with 224 tracks of overflow at global
route, at setup +2.9 ps (SS) and hold +24.5 ps (SS) and +8.2 ps (FF) in
the flow (run t4: +7.4, +22.2 and +8.5 ps, 48 tracks).

The flit check's router passes went on without closing. A further
``finish_route`` on its routed database, outside the flow, mended 14 of
5,975 markers in 25 s and gave up on 161 windows: like the 40 extra passes
on run r5, it asks for more room, not more time.

4 Sign-off
==========

The flit check of run r7 (``signoff run signoff/flit_check.toml -j 4
--record``) ended OPEN, with 21 groups passed and every miss listed. The
table below sets its figures against run r5's.

=====================  ==============================  ==============================
Group                  Run r5                          Run r7
=====================  ==============================  ==============================
Setup                  +20.2 ps at SS                  +38.2 ps at SS, met at every corner
Hold                   -14.2 ps at FF (576 endpoints)  -9.8 ps at FF (98 endpoints, scan
                                                       inputs), -2.8 ps at SS (2)
Routing                9,902 markers, 1,291 shorts     7,307 markers, 1,090 shorts
DRC                    266 markers                     405 markers (322 M4.S.2)
LVS                    483 shorts                      453 shorts
Power, IR              51.9 mW, pass                   50.4 mW, 0.17% (1.19 mV), pass
Mutants                25 of 30                        25 of 30 (bench of commit 19774e3)
Electrical, clocks     pass                            pass (port skew 20.0 ps)
=====================  ==============================  ==============================

The router's and the deck's markers moved with the crowding: most now
stand at x 85 to 110 um, y 45 to 90 um, the area that global routing had
named as tightest (140% of what detailed routing fills), and the clusters
at the side edges of run r5 are gone. The DRC markers grew there while the
router markers fell, so the fix trades two clusters for one.

Three of the five surviving mutants (#14, #19 and #21) change terms of the
walk's second step that no input can set, because the parse stage puts
every TLP or NOP end past its start. The bench of commit 19774e3 puts TLPs
and NOP runs at DWs 29 and 30 of beat 0, and faults made by hand on the
reachable terms beside those three fail its ``tlpformat`` run, but the
check's proof does not settle the three within its time and counts them as
survivors.

The bank of run r7 (``signoff run signoff/queue_bank.toml -j 4 --record``)
passed 24 groups, setup and hold at every corner among them, where run r6
had missed hold by 3.5 ps. Its one miss is slew: 16 pins over 0.32 ns at SS
(worst 0.424 ns, on hold buffers of the ECO stage that drive long wires)
and 2 at TT. The run failed only on three pending rows that nothing failed
under any more (hold, clock slew and the record), which are removed.

On the top of run t5 the run of the IR check alone (``--only ir``) read::

    drop/VDD pass 0.45014 % (at most 1.7), 3.15 mV at clkdly_tree_019035 (403.164, 167.13)
    drop/VSS pass 0.43186 % (at most 1.7), 3.02 mV at clkdly_tree_019035 (403.164, 167.4)

and ``make ir-sum`` on its report and the partitions' gave 0.74% (5.16 mV)
on VDD and 0.68% (4.75 mV) on VSS against 2.5%. The top's run of every
other check but DRC and the function checks (``-j 4``) passed lock,
size, structure, equivalence, design, gate simulation, RTL, placement,
crossings, power (4 of 4 items), LVS, grid, parasitics, electrical (13 of
13) and corners, and missed setup by 0.25 ps at SS on one input::

    fail setup/func/SS: -0.000245 ns (at least 0), mac_data[208] to u_flit_check/mac_data[208]; 1 of 16388 endpoints miss

The path runs through a BUFx2 and an HB2xp67 that the hold repair put on
the input for the hold of the flit check's pin, and the flow had read it
met by 2.9 ps. The run then passed routing, clocks, SDC, constraints,
exceptions and macros, and ended::

    SIGNOFF FAIL rxtl (not signed off): 21 passed; failed: ir, slack, goals; open: levels

IR failed only on its pending row, which nothing failed under any more
(removed since). Goals could not be judged, because their figures come from
the bench, which this run left out. Levels stays open while no partition has
passed a whole run.
A first try of it beside both partitions' runs was stopped by the kernel for
want of memory.

Flat timing of run t5 (``make flat-timing``) met setup at SS (+3.8 ps) and
hold at SS (+5.7 ps) in functional mode, both corners in shift mode and
every boundary path (worst hold +3.2 ps at FF on ``mac_data[223]``), and
missed functional hold at FF by 5.0 ps on the flit check's
``u_slot_build.class_count_q[1][3]`` to ``u_tlp_parse.data_q[407]`` SI,
which its own sign-off reads at -9.8 ps.

5 What failed or was not checked
================================

- The flit check still routes with 5,869 violations. Half of its die asks
  for more wire than detailed routing fills, nearly all of it east-west
  (M2 86%, M4 93% and M6 96% of their tracks at global route, against M3
  77% and M5 71%).
- The flit check's hold at FF (-4.9 ps in the flow, -9.8 ps at sign-off) is
  left to the tree's repair, because its rows have no room for hold cells
  on the routes.
- The bank's ECO hold buffers leave 16 slews over the limit. The stage's
  ``repair_design``, tried once on run r7, moved new buffers away from their
  nets and cost setup, so it was taken out again.
- The three surviving mutants that no input can reach stay counted by the
  check, and are listed under a row that starts with ``tool:``.
- The top's DRC was not run in runs t4 and t5.
- Hold repair runs without a setup margin, so on the ``mac_`` inputs it may
  take setup down to zero by its estimate; one input then missed by 0.25 ps
  at sign-off. The
  bench, coverage and mutants checks were not run again on the top of run
  t5; its RTL is that of run t4, where they passed, and the bench run alone
  passed with the bench of commit 19774e3.

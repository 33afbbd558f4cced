=========================================================================
SRAM derates, register file crossings and a bank slew limit: r9 to t9
=========================================================================

1 What was run
==============

Run r9 built both partitions from a new synthesis to GDS on a new machine,
four threads a stage, at commit 83846e6: the flit check with the scripts of
run r8, and the bank with the SRAM derates taken from the kit's register
scaling. Run r10 built the bank again at commit a4d30bc, which holds the
layout's slews to 200 ps. Run t8 built the top at commit 9f99a35 with the
flit check of run r9 and the bank of run r10, and was left out (section 3).
Run t9 built it again at commit 15edef0, which holds the mended register
file, with the same partitions.

The sign-off command ran in full on the flit check of run r9 and the bank
of run r10, and on every check but DRC of the top of run t9, whose DRC ran
on its own. The flit check's mutants ran again on their own, with the
command of version 1.6d (the row's reason starts with 'tool:').

2 Causes and fixes
==================

**SRAM derates.** The kit has typical views only (0.7 V, 25 C) of both
macros, and they had been timed at SS and FF with 10% either way, while the
kit's own register (DFFHQNx1, clock to QN, smallest load and slew) runs
46.9 ps at TT, 68.9 ps at SS (x1.47) and 33.8 ps at FF (x0.72). The payload
macro's clock to ``rd_out`` of 218 ps was timed as 240 ps at SS, where the
kit's scaling gives about 320 ps. The bank's constraints now derate the
macros' delays by 1.47 x 1.05 late and 0.72 x 0.95 early, scale their setup
checks by the late factor and keep their typical hold figure. One pair
serves every session, because the flow holds both corners in one session:
it is exact for setup at SS and for hold at FF, and pessimistic at the other
corner. The flat timing applies the same factors. Sign-off's SDC check
passes them (early run on the bank's placement of run r9).

The bank's placement of run r9 met setup by 9.6 ps at SS with the new
derates, and no path from a macro came near failing on its routes: of the
45 endpoints under 15 ps of slack after the ECO stage, 41 were the output
chain's data inputs, which cross the bank from its outer edge to the
output registers beside its inner edge, as in run r8.

**Weak stages on long wires.** On the routes of run r9, 536 pins were over
200 ps at SS where the global routes had read them lower, 20 of them over
the kit's 320 ps (a regfile address pin at 576 ps). The worst crossing ran
through a BUFx3 that drove 44 fF of wire to a 449 ps edge at the next
buffer's input:

::

  out_in_data[176] (in)                    888.4
  rebuffer18450/Y (BUFx3_ASAP7_75t_SL)     933.5   44 fF
  load_slew24457/Y (BUFx2_ASAP7_75t_SL)   1172.3   input edge 449 ps
  _060466_/Y (AO332x1_ASAP7_75t_L)        1260.3
  u_out_chain.out_data[176]/D             1261.1   required 1240.2, slack -20.9

Run r10 holds every stage of the bank to 200 ps (the flow's constraints
only; the sign-off modes keep the kit's 320 ps). Its routes read setup
-33.5 ps at SS (run r9: -71.5 ps, TNS -35.7 against -450.2 ps), and the ECO
stage ended at -14.3 ps on a single endpoint, again an output chain data
input, with no pin over the kit's limit. It added about 2,300 hold buffers
in the ECO stage, as run r9 did, and left 561 router markers where run r9
left 59, most of them at x 7 to 17 um, y 155 to 162 um, in the logic column
at the inner edge under the north macro row ("more nets than tracks").

**The limit in the timing views.** The bank's timing views are written from
its flow constraints, so those of run r10 carried the 200 ps limit on their
pins. The top of run t8 then read the tie runs of the outer banks' chain
inputs (up to 365 ps) as slew violations against 200 ps. The views now
leave out ``set_max_transition``, as they leave out ``set_driving_cell``,
and run t9 was built from the views written so.

**Register file crossings.** The counter registers read an ``hclk`` copy
that only ``hresetn`` cleared, so they kept their value through ``rst_n``
alone and lost it on ``hresetn`` alone. A reset of one side could also
change a held word while the other side sampled it: ``hresetn`` cleared the
clear-on-snapshot choice, the core reset cleared the sequence copy, and
captures went on in reset. The copy now clears while the core is in reset
and is kept through ``hresetn``, every rising acknowledge is copied, the
choice and the sequence copy load only with their handshake, and nothing is
captured in reset. The counters run of the bench then found that a request
withdrawn by ``hresetn`` one cycle after its launch could still be captured,
clearing the counters, while its acknowledge of two ``clk`` cycles fell
between two ``hclk`` edges, so its counts were never shown. The acknowledge
is now held for four ``clk`` cycles.

3 Results
=========

The table below gives the flow's figures in ps after the ECO stage, on the
extracted routes.

=============================  ==================  ==================  ==================
Figure                         Flit check r9       Bank r9             Bank r10
=============================  ==================  ==================  ==================
Overflow at global route       58,162 tracks       26,605 tracks       21,004 tracks
Setup SS at the route stage    +12.1               -71.5               -33.5
Router markers, ECO stage      7,651 (10 wiring    59 (2 wiring        561 (4 wiring
                               faults)             faults)             faults)
Setup SS / hold SS / hold FF   +7.3 / +9.0 / +4.3  -20.9 / +18.8 /     -14.3 / +21.0 /
                                                   +10.3               +8.1
Pins over 320 ps at SS         0                   21                  0
Cells, SLVT share              148,299, 19.0%      87,177, 16.1%       93,064, 17.8%
Cell area um2, utilization     20,473, 76%         26,642, 70%         27,237, 72%
=============================  ==================  ==================  ==================

The flit check's scripts are those of run r8, which read +6.5 / +8.8 /
+4.9 ps and 7,691 markers; the global route of run r9 read 58,162 tracks
against 55,507.

The tops of runs t8 and t9 ended router-clean. The table below gives their
flow figures in ps.

=============================  ==================  ==================
Figure                         Top t8              Top t9
=============================  ==================  ==================
Flit check, bank               r9, r10             r9, r10
Overflow at global route       967 tracks          487 tracks
Setup SS                       +7.4                +8.7
Hold SS / hold FF              +26.0 / +10.0       +21.7 / +10.3
Cells, SLVT share              --                  34,533, 9.5%
=============================  ==================  ==================

Run t8 read 94 violations of slew and capacitance against the bank's 200 ps
at its pins, which run t9 no longer holds.

4 Sign-off
==========

The bank of run r10 meets setup (+2.7 ps at SS) and hold (+7.4 ps at FF)
in both modes at every corner, with the new derates, and passes
electrical but for its pending row on slews, which nothing fails under any
more. Sign-off notes that the paths through the macros are estimates,
since their views are typical only. It fails routing (659 markers, 169 of
them shorts, 644 at x 0 to 20 um and y 150 to 170 um), DRC (22 markers in
the 84 windows it drew) and LVS (87 shorts), all in the logic column at
the inner edge under the north macro row:

::

  FAIL  routing      4 of 32 items passed
        Short/M6: out_data[1019] and out_data[1020] at 1.116 162.576 um
  FAIL  drc          3 of 7 items passed
        rule/M5.S.2: 14 of 'Min. vertical spacing between M5 : 40nm' at (5.24, 161.99)
  FAIL  lvs          6 of 7 items passed
        fail shorts: 87 shorts
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates

The top of run t9 meets setup (+9.2 ps at SS) and hold (+7.6 ps at FF) in
both modes at every corner, and passes bench (15 of 15), gate simulation,
coverage, mutants and crossings, the new crossing of the core's reset
level included. It fails LVS on 4 shorts, each between the two top nets
that meet a bank's pins ``out_data[1019]`` and ``out_data[1020]``, which the
bank's own routes short, and electrical on 100 slews at SS, all on the tied
chain inputs of the outer banks (worst ``u_bank3/out_in_data[110]`` at
0.465 ns against 0.320 ns). The chain inputs of the bank of run r10 load
3,016 fF in all, against 2,222 fF in run r9, with up to 16.5 fF a pin, more
than the top's tie runs were sized for.

The bank's run ended SIGNOFF FAIL on routing, DRC, LVS, its stale slew
row and the record of the bench's three new credit-loop figures, which
runs/signoff.csv does not hold (23 groups passed). The top's run of every
check but DRC and levels ended SIGNOFF FAIL on LVS and electrical (25
groups passed, IR 0.30% on VDD and 0.28% on VSS, goals 128 bytes per cycle
in and out); its DRC alone found 344 markers in the 520 windows drawn, 343
inside the flit check's crowded window (x 506 to 515 um, y 69 to 78 um)
and one at the bank's inner-edge spot; its levels check alone stays open.
The drop summed over the levels is 0.60% on VDD and 0.53% on VSS.

The flit check's full run on run r9 was ended by the machine running out of
memory, with four sign-off runs and the flat timing side by side, after
LVS (552 shorts; run r8: 554), power and RTL. Its routing and DRC were not
run on run r9, and its pending rows keep the figures of run r8, which the
same scripts built.

5 Flat timing and hand-off constraints
======================================

Flat timing of run t9 (all three levels' final netlists, each with its own
extraction, the macros with the bank's derates) passed in all four
sessions:

=====================  ===========  ============  ============
Session                Setup (ps)   Hold (ps)     Boundary (ps)
=====================  ===========  ============  ============
func, SS               +5.4         +9.0          +26.5 / +35.2
func, FF               --           +4.4          -- / +17.4
shift, SS              +7,802.4     +13.1         +7,813.2 / +117.9
shift, FF              --           +6.0          -- / +50.2
=====================  ===========  ============  ============

The boundary figures are setup and hold of the paths that cross a
partition's edge. The worst functional setup path runs inside bank 1, from
``bank_q[1]`` to ``u_out_chain.out_hdr[166]``.

The hand-off writes one SDC per sign-off mode from the routed database.
Each was read back alone on its own level and gave the writing session's
worst slack to 0.01 ps with no new warning from check_setup or from the
reader, on the bank of run r10 and the top of run t9 (flow extraction, SS):

=================  ==============  ==============
Level, mode        Setup (ps)      Hold (ps)
=================  ==============  ==============
queue_bank, func   -12.903         +20.991
queue_bank, shift  +9,035.098      +20.991
rxtl, func         +8.712          +21.741
rxtl, shift        +7,712.117      +21.741
=================  ==============  ==============

The bank's functional setup reads -12.9 ps there on the flow's extraction
and +2.7 ps at sign-off on its own extraction, where sign-off also picks
its own reference register for the port budgets. The top's files first
failed the read-back on the two warnings that its constraints themselves
give on the bound from the flit check's spare status pin; the check now
fails only on a warning that the mode's own SDC did not give. The flit
check's files were written and read back on the database of run r9 before
that change; they were not read back again.

6 Not run or not finished
=========================

- The flit check's sign-off of run r9 stopped after LVS, power and RTL
  (the machine ran out of memory). Its power and IR ran again on their own
  for the summed drop; its timing, routing and DRC were not run on run r9.
- The top's levels check ran on its own once the bank's run had ended;
  with no whole run of the flit check it cannot pass.
- No run was recorded with --record.
- The bank's ECO stage was not tried again to clear its inner-edge
  markers, and the top was not laid out again for its tie runs: both need a
  layout run and sign-off of their own.

7 Weaknesses
============

- The bench is zero-delay, so a held word sampled while it changes cannot
  be seen. Of the faults mended in the register file, the clear choice
  cleared by ``hresetn`` and a snapshot capture in the core's reset give no
  difference at the ports of their own (each looks like a lost request, or
  is hidden behind the counters' own reset); the counters run catches the
  other faults, and these two rest on the rule that the crossing entry and
  the constraints state.
- The counters run's phase search relies on the bench's own clock periods
  and gives up after 64 edges; at other periods some phases may not occur.
- The hand-off SDC names the reference register picked at SS on the flow's
  extraction, while sign-off picks its own at each corner on its own
  extraction: on the bank of run r10 the hand-off session reads setup
  -12.9 ps where sign-off reads +2.7 ps. On the bank of run r9, read with
  sign-off's own extraction, the hand-off file gave -15.2 ps against
  sign-off's -14.1 ps, so most of such a gap comes from the extraction. The
  files are in ps and fF with no set_units line.

==========================================
Partitions taken through routing to GDS
==========================================

1 What was run
==============

Both partitions were synthesized again in a build root of their own and
taken through floorplan, scan swap, power grid, placement with spares and
scan stitching, clock tree, global route, detailed route, fill and the GDS
merge. The stages after placement load the slow and the fast corner
together. Setup is repaired at the slow corner and hold at both. The runs
came from commit 1410e15 with the new layout scripts uncommitted in the
work tree, and with the spare cell script as it stood at 17:21 (it changed
again after these placements). Every stage ran with 4 threads, the two
partitions side by side.

The route is not clean at either level. Both outlines ask for more wire on
M2 to M6 than the router can lay, so the detailed route was run with a wall
time bound to give a GDS whose misses are all known. The hand-off views
(abstract LEF, Liberty and SPEF of each corner, netlist and SDC) were
written from the final databases, one session a corner.

2 Results
=========

The table below gives the figures of the final databases, with timing from
the flow's own extraction at each corner.

==================  ================  ================
Figure              flit_check        queue_bank
==================  ================  ================
Stage reached       GDS               GDS
Setup WNS slow      +115.4 ps         +80.2 ps
Setup TNS slow      0                 0
Setup WNS fast      +227.0 ps         +217.3 ps
Hold WNS slow       -60.1 ps          -36.1 ps
Hold TNS slow       -82,016 ps        -15,245 ps
Hold WNS fast       -39.8 ps          -25.3 ps
Hold TNS fast       -72,798 ps        -20,929 ps
Global overflow     247,253 tracks    86,363 tracks
Router markers      200,694           24,887
Unrouted nets       2                 0
Wiring faults       44,583            104
Cell area           20,081 um2        26,070 um2
Utilization         74%               69%
==================  ================  ================

Cell area is the flow's figure with taps, clock tree, repair and hold
buffers, and the bank's macros. Each timing figure holds for the flow's SDC
with scan_en and test_mode free. The flow's extraction reads hold 25 to
60 ps worse than sign-off, which found the bank's hold short by 1 ps on four
scan inputs only (section 5).

3 Causes and fixes
==================

Placement ran its second, timing-driven pass with ``-skip_io``, which in
this placer also turns off the timing and routability aims. The pass now
runs without it and with ``-routability_driven``. The placed slack rose
from -25.8 to +30.0 ps in the flit check and from +6.1 to +44.8 ps in the
bank, at the same netlist and spares.

The SRAM clock pins load 25 fF each. Hung on a register leaf net, four of
them put a regfile 170 ps behind the registers:

.. code-block:: text

    249.93 source latency u_header_store.u_completion.tail_index_q[2]/CLK
   -425.39 target latency u_header_store.g_regfile[2].u_regfile.u_macro/wclk

Each macro now gets a BUFx8 of its own beside its clock pins, fed from the
tree net two levels ahead of the nearest register leaf, so the macros are
clocked with the registers or slightly ahead of them. Their inputs need
50 ps of hold (55 with the derate), while their outputs leave 218 ps after
the clock.

A hold margin of 15 ps cost the bank 12,600 hold buffers (4.3% of area),
most on scan inputs that met by less than 15 ps. The margin is now 6 ps,
the allowance for flat timing at the top, and the bank took 7,077 hold
buffers, the flit check 9,840. The input ports carry most of the rest: their
-min 0 against the mean clock arrival, with the 5% derates early and late,
leaves each one about 50 ps short before repair.

Neither outline routes on M2 to M6. The table below compares the global
routes of the first run and of the run with the placement fix.

==========================  ===============  ===============  ===============  ===============
Figure                      flit_check       flit_check       queue_bank       queue_bank
                            before           after            before           after
==========================  ===============  ===============  ===============  ===============
Placed setup WNS            -25.8 ps         +30.0 ps         +6.1 ps          +44.8 ps
Setup WNS after the tree    +10.1 ps         +2.7 ps          +11.8 ps         +41.0 ps
Hold buffers                12,949           9,840            8,096            7,077
Demand of derated capacity  92.9%            96.1%            73.1%            76.1%
Die above capacity          67.2%            83.3%            44.7%            36.4%
Total overflow              290,751          247,253          107,093          86,363
Global wire length          2.12 m           2.17 m           1.76 m           1.81 m
Setup WNS on global routes  -302.2 ps        -268.0 ps        -251.6 ps        -416.4 ps
==========================  ===============  ===============  ===============  ===============

The flit check asks for 96% of the derated M2 to M6 capacity over the
whole core (M4 107%, M6 114%), so no placement can cure it. Its hot spots
lie in the south half, behind the ``mac_`` pin field. The bank overflows
in the SRAM pin columns (15.5 um between the pairs, two pin edges of about
780 pins each) and round the three header regfiles. The tightest gcell, at (107.2, 160.7) um,
asks for 1.94 times what detailed routing can fill, and 36.4% of the bank
is over capacity. The stock congestion table of the bank reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              574548        394814           68.72%
   M3              852406        655522           76.90%
   M4              636135        514410           80.86%
   M5              846177        578227           68.33%
   M6              588727        518298           88.04%

The outline, the starting utilizations and M6 as the top signal layer are
targets of the specification, so the cure must come from the wiring the
design asks for: in the flit check from the FEC and CRC trees and the two
beat copies that leave its side edges, in the bank from the SRAM pin
columns, which need to be wider inside the same outline. The detailed
route was therefore started on an overflowing global route, with a bound of
40 minutes. The bank's router stopped after 16 minutes with 24,887 markers,
the flit check's at the bound with 200,694.

Repair on the global routes made the bank worse (setup TNS from -158.5 to
-736.3 ns), because the incremental route detoured further round the
congestion. The flit check's hold repair there made no progress in seven
minutes on one pass (the rows were full where hold wanted cells), so it repairs slew and load
alone on its routes. The global-route estimate was far too pessimistic on
both: after extraction the bank reads +80.2 ps and the flit check +115.4 ps
of setup at the slow corner.

4 Stage times
=============

The times below are wall time and peak memory of each stage.

==========  ===================  ===================
Stage       flit_check           queue_bank
==========  ===================  ===================
floorplan   8 s, 0.39 GB         5 s, 0.32 GB
scan swap   1 s, 0.31 GB         1 s, 0.27 GB
pdn         2 s, 0.33 GB         1 s, 0.31 GB
place       115 s, 1.58 GB       58 s, 1.12 GB
cts         274 s, 2.14 GB       99 s, 1.58 GB
grt         194 s, 1.98 GB       304 s, 1.80 GB
route       2,455 s, 5.51 GB     1,003 s, 2.62 GB
final       34 s, 2.28 GB        22 s, 1.64 GB
gds         34 s, 1.18 GB        31 s, 0.86 GB
==========  ===================  ===================

Synthesis took about a minute for each level.

5 Sign-off
==========

Sign-off ran on each GDS with ``-D build=build/phys`` and the groups logic,
timing, layout, decks and project. The function group was left out (its
bench runs are the RTL's and stand in signoff/pending). The results below
are those that had come in when this record was written.

=============  ====================================  ====================================
Check          flit_check                            queue_bank
=============  ====================================  ====================================
lock, size     pass                                  pass
grid           pass                                  pass
placement      pass                                  pass
crossings      pass                                  pass
equiv          pass (scan held off)                  pass (scan held off)
rtl            not reached                           pass
macros         n/a                                   pass
structure      fail, 9 constant outputs and 9        fail, 6 constant outputs
               unread inputs (status_flags,          (head_ordered, head_ro)
               status_clear 10 and up)
lvs            fail, 2,170 shorts, 138 of 134,984    fail, 377 shorts, VDD to VSS among
               nets open                             them
parasitics     error, SPEF syntax (a net with wire   pass
               and no pins)
slack          error, as parasitics                  fail, see below
electrical     error, as parasitics                  fail, 52 pins over slew at SS,
                                                     509 ports without a buffer
corners        error, as parasitics                  pass
power, ir      error, as parasitics                  pass
routing, drc   stopped before the result             still running at 19:50
clocks, sdc    error, as parasitics                  still running at 19:50
=============  ====================================  ====================================

The bank's slack lines were:

.. code-block:: text

   fail setup/func/SS: -0.16143 ns, beat_in_desc[2] to own_desc_q[2]/D;
        285 of 38565 endpoints miss, by 8.083 ns in all
   fail output_setup/func/SS: -0.099946 ns, beat_out_data[141]/QN to
        beat_out_data[141]; 124 of 2555 endpoints miss, by 3.671 ns in all
   fail hold/func/FF: -0.000977 ns, g_group[1].u_group.g_entry[3].data_q[724]/QN
        to g_group[1].u_group.g_entry[0].data_q[546]/SI; 4 of 38565 endpoints miss

Both setup misses are port paths of the beat chain. The flow's own
extraction read +80.2 ps at SS on the same database; the cause of the
difference was not traced.

6 What failed or was not checked
================================

- Neither route is clean: 200,694 router markers in the flit check and
  24,887 in the bank. Neither outline routes at the target utilization on M2 to M6. The
  flit check also leaves 2 nets unrouted and 44,583 wiring faults.
- Hold after routing is short in the flow's extraction at both corners
  (flit check -60.1 ps, bank -36.1 ps). No repair was run on the routed
  design, because the router stops working on a route that does not close.
- Ports get no buffers (509 in the bank fail port_buffers). buffer_ports is
  not in the placement script yet.
- The flit check's sign-off was stopped after the timing group had failed
  to read its own extraction, so its routing, DRC, rtl and IR results do not
  exist. The bank's DRC was still running when this record was written.
- The function group (bench, gate-level simulation, coverage, mutants) was
  not run on either layout.
- The placed databases 4_place.odb in the build root were later overwritten
  by a placement with a newer spare cell script; the routed chain starts
  from the earlier one, whose log figures are the ones given here.
- The hand-off views of the flit check come from a route with shorts, and
  its SPEF carries the same faults that stopped sign-off's extraction.

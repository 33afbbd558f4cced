=====================================
First placement of the three levels
=====================================

1 Result
========

Every level was taken from the first full synthesis through floorplan, scan
swap, power grid, placement with scan stitching and repair, and (partitions)
the abstract and timing views. Figures are at SS with 5% OCV, uncertainty,
scan flops and clock gates, on ideal clocks, from the placed database. The
top read the partitions' placed views.

.. list-table:: Placed results
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Cells
     - Place run
   * - queue_bank
     - place
     - +52
     - 0
     - 62.0% start, 64.2% placed
     - 63,000
     - 50 s, 0.86 GB
   * - flit_check
     - place
     - -97 (-84 with repair priced at 20)
     - -20,176
     - 60.4% start, 65.2% placed
     - 110,300
     - 62 s, 1.2 GB
   * - rxtl
     - place
     - -583
     - -184,310
     - no target
     - 18,200 own
     - 57 s, 0.84 GB

The floorplan check passed on both placed partitions (chains 12 x 1,490 and
32 x 698 flops, scan_en tree fanout 32, pins, keep-outs, layers).

2 Outline from the first synthesis
==================================

The first estimate (970 x 194 um) assumed 0.125 um2 a cell. The bank came out
at 49,603 cells and 17,878 registers (0.17 um2 a cell), the flit check at
93,263 cells. At the first outline the bank started at 72.7% and the flit
check would have been 120% full, so the outline was derived again from the
synthesized areas: 1,120.8 x 224.1 um, banks 192.9 x 203.6 um, flit check
306.0 x 91.8 um. The derivation stands in flow/settings/strip.tcl.

3 Failing paths and their cause
===============================

Bank: the first netlist missed by 172 ps, 229 ends from bank_index (27
gates) and the ordered-pointer count of the header store (22 gates, 825 ps
of logic). The next RTL removed both, and the bank met with 52 ps to spare.

Flit check: the misses are logic-bound, 12 to 16 gates over 100 to 270 um:

.. code-block:: text

   u_tlp_parse.end_q     <- u_beat_queue.head_select_q   -96.7  logic 518  wire 164
   u_syndrome.beat1_crc_q <- u_ingress.tree_q            -90.1  logic 614  wire 160
   u_walk_prep.next2_q   <- u_tlp_parse.nop_q            -84.9  logic 575  wire 143

Endpoints: 247 tlp_parse to walk_prep, 136 beat_queue to tlp_parse, 131
ingress to syndrome. These need a stage in the RTL.

Top: 1,127 ends start at scan_en, which the flow SDC times at 1.05 GHz
across the whole die (530 ps to u_bank0). The issue unit misses by up to
583 ps (17 gates, 520 ps of buffers, 450 ps of wire over 200 to 365 um),
because its heads come from banks at both ends of the die. A placement
density of 0.85 made it worse (-608 ps), and 0.60 was kept.

4 Not done
==========

The flit check ran only with repair priced at 20 in a trial; the setting is
in its file but the final run has not been repeated. No level was routed, so
no overflow figure exists. The views were written from placed databases
with ideal clocks. IR drop and the bump sources were not checked.

=====================================
Trial netlist placed at every level
=====================================

1 What was run
==============

``make layout`` at commit ef6303f (with the bank change of commit 9aefd0c
that sends a discard pop's header down the output chain) synthesized every
level and took it through floorplan, scan swap, power grid and placement with
scan stitching. The partitions' timing views were then written, one session
a corner (slow, typical, fast). The early sign-off check, the floorplan check
and the project's netlist checks were run on the placed databases, and the
sign-off command's lock, design and bench checks on the RTL at commit
08f03a8.

2 Cell counts at the first synthesis
=====================================

The counts below come from the synthesis reports (slow corner, registers
kept).

==========  ===========  =========  ==========  ==================
Level       Estimate     Cells      Registers   Placed cells
==========  ===========  =========  ==========  ==================
flit_check  65,000       95,060     23,359      110,888
queue_bank  50,000       48,772     17,878      58,049
rxtl        30,000 own   14,134     3,691       24,999 (own)
==========  ===========  =========  ==========  ==================

The flit check is 46% over its estimate. The held flit data of the FEC and
CRC pipeline and the eight-beat queue are most of its registers. It stays
below what sign-off runs in one level, so the line width stays at 128 bytes
and the planned size is corrected in the specification. The top is under
half its estimate.

3 Results
=========

The flit check met placed timing (+6 ps) after the repair was allowed to
spend more area; its first placement had missed by 97 ps on the walk-table
and queue-to-parse paths (see the record of the first placement). The bank
met with 55 ps.

The top missed by 846 ps on eleven endpoints and 247.7 ns in total:

.. code-block:: text

   u_issue.bus_busy_q[1]/D   required 901.05  arrival 1747.11  slack -846.06
   u_issue.used_lines[6]/D   required 907.78  arrival 1748.65  slack -840.88

The issue decision reads the heads of banks at both ends of the 1,121 um
strip and writes its busy and credit state in the same cycle. The fix is a
pipeline stage in the issue unit: register the eligibility of each bank
near the band before the round-robin choice, and state the added latency in
the specification (the pop-to-eligible bound of 7 cycles leaves room for it).
That change is not made yet.

The early check passed (PARTIAL) at all three levels, after the layout wrote
typical views of the partitions, which the top's derate of typical-only
instances needs. The floorplan check passed at all three levels (utilization
61.9% at the start in both partitions, channels 9.9 to 10.3 um, pins on
their sides, macros R0 and MY, signal wires M2 to M6 or M7, 89 chains). The
scan shift simulation passed on every chain of every level (flit check
32 x 730, banks 12 x 1,490, top flat 89 chains). The SLVT share is 0.4%,
0.1% and 0.0% of placed cells. The equivalence checker proved each level's
placed netlist equal to its RTL with scan held off (bank 23 s, flit check
59 s, top with its partitions as boxes 6 s).

4 What failed or was not checked
================================

- The bench: no run passes. The reference model's own self-check first lost
  the last TLP of its splitter script under Verilator 5.046, which returned 0
  from a one-line OR of a handle test and two other terms; written as
  separate tests it passes. Nine runs then stop at a null TLP handle taken
  from the bench's expected-TLP queue when the design shows a header, and
  the reset sweep stops at the credit-return assertion
  ``received_within_grant``. Neither has been traced to the bench or the
  design yet. The throughput figures are therefore not measured.
- Known outputs after reset: the flit check's beat_take_class and
  beat_take_dcred and the bank's summary fields stay unknown, qualified by
  known valid bits.
- Bank scan chains are about 1,490 flops against the plan's 540, because
  each bank has 12 chains for 17,878 flops.
- Not run: routing, hold, the clock tree, spares, IR drop, the whole
  sign-off command, mutants and coverage.

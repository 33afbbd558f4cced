=======================
RXTL Integration Notes
=======================

.. sectnum::
   :suffix: .

RXTL is placed once per root port on the server processor's I/O die, in a strip
between the MAC and PHY on the south side and the I/O fabric on the north side.
The transmit layer connects on the west edge, and AHB and scan on the east
edge. The ports are listed in the interface document. These notes give what
the neighbouring blocks must do.

Clocks and resets
=================

``clk`` enters at the south edge in the centre and ``hclk`` at the east edge.
The two are asynchronous, and every port belongs to one of them as the
interface lists. No divided or derived clock crosses the boundary.

``rst_n`` resets the whole port on ``clk``, so the MAC, the transmit layer and
the fabric port of this root port must be reset from the same source. After it
the sequence numbers restart, the credit limits to the transmit layer restart
at 0, and the fabric credit counters are empty. The transmit layer runs flow
control initialization again, and the fabric sends its initial credits again.

The MAC and the fabric send their first beat and first credit at E4, as the
specification defines it. ``rst_n`` should be released from a register on
``clk``, so that every block agrees on E0. If it is released at another time,
E0 is uncertain by one cycle, and the neighbours must wait one cycle more
before the first transfer.

``hresetn`` follows AHB-Lite and is released synchronously to ``hclk``. Both
clocks must run while their reset is asserted. Either reset may be applied
alone, with the effects that the specification lists.

Transmit layer
==============

Ack and Nak
-----------

Each pulse of ``txl_acknak_valid`` asks for one Ack or Nak towards the link
partner. ``txl_acknak_seq`` is E, the next number expected. The transmit layer
converts it to the field that the PCI Express Base Specification, Revision 6.0,
section Flit Sequence Number and Retry, defines for the Ack or Nak it sends.

DLP bytes
---------

``txl_dlp_`` delivers the DLP bytes of every flit that passes the CRC, also when
the flit itself is dropped as a duplicate or in NAK_SCHEDULED. The transmit
layer takes the partner's Ack or Nak of its own flits from the replay command
and sequence field, and the DLLPs (InitFC, UpdateFC and the rest) from DLP
bytes 2 to 5. RXTL acts on the NULL bit itself.

Posted and non-posted credits
-----------------------------

The transmit layer advertises PH, PD, NPH and NPD from the cumulative limits
on ``txl_fc_``. The limits settle after reset as the derivations show. A value
sent earlier is smaller but valid, and later UpdateFC DLLPs raise it. The
outstanding credits stay within the bounds that the derivations give, so the
limits fit the DLLP fields with a scale factor of 1.

Completion credits
------------------

The transmit layer advertises infinite completion credits to the link. It uses
``txl_fc_cplh`` and ``txl_fc_cpld`` to gate its own non-posted requests instead.
It keeps its own count of reserved completion credits, and it sends a request
only when the reservation for the request fits below both limits. The
reservation covers the most completions the request can produce (with the
partner's read completion boundary and the request's address) and the largest
total data credits those completions can take, each completion's data rounded
up to whole 16-byte units.

At most 5 completion headers are outstanding, so every non-posted request of
the transmit layer must need at most 5 completions, or it never fits below
``txl_fc_cplh``. A read of at most 256 bytes with a 64-byte read completion
boundary needs at most ceil(256/64) + 1 = 5.

``txl_cpl_`` reports every completion that is issued to the fabric or popped as
a discard, in class order. For each report the transmit layer charges one
header and ``txl_cpl_dcred`` data credits to the request with that tag. At the
report with ``txl_cpl_last`` = 1 it releases what is left of that request's
reservation. A report for a tag without a reservation is ignored. A malformed
completion is dropped without a report, so its request keeps its reservation
until the timeout rule below releases it.

Completion timeouts
-------------------

The completion timeout belongs to the transmit layer. When a request times
out, the transmit layer keeps its reservation until no late completion can
arrive for it any more, which is its own rule to define. A late completion is
stored like any other, issued to the fabric, which drops it as unexpected, and
reported on ``txl_cpl_``. Its space is freed at the pop and returned through
the limits as usual.

Trailers
--------

TLP trailers (ECRC and IDE) are not supported. A TLP with a nonzero TS field
is malformed and dropped with its credits returned. ECRC generation at the
link partner and IDE on this port must stay disabled, and OHC-C and OHC-E are
discarded after flow-control accounting.

Fabric
======

The fabric takes TLPs on the ``fab_tlp_`` channel and returns one header credit
per TLP and one line credit per 128-byte line on ``fab_crd_``, per class. Its
initial credits are sent from E4 on. A credit sent before E4 is lost. A
completion with the Relaxed Ordering bit is held behind older posted requests
in the base revision. Nullified and malformed TLPs never reach the fabric, and
poisoned TLPs arrive with EP set.

Registers and interrupt
=======================

``ahb_irq`` is a level on ``hclk``, high while any enabled STATUS bit is set.
Software clears it by writing 1 to the STATUS bits. Counters are read by
writing SNAPSHOT, polling its bit 1 until it reads 0 and then reading the
counter registers.

Scan
====

Scan uses ``scan_en``, ``test_mode`` and the chains of ``scan_in`` and
``scan_out``, mapped as the interface lists. Both clocks shift at the shift
period of the specification with ``scan_en`` and ``test_mode`` high. No chain
mixes clocks. The longest chains are the banks', 1,515 or 1,516 flops each, and
the flit check's hold 713 or 714 (placed netlists of the run in the README).

Timing and IR drop across the levels
====================================

Sign-off judges each level alone, and at the top each partition is seen
through its timing view. Two checks of the project join the levels.

``make flat-timing`` reads the final netlists of all three levels into one
sta session for each mode and corner, and annotates ``u_flit_check`` and
``u_bank0`` to ``u_bank3`` each with its own level's SPEF. The top's functional
and shift constraints are read as they stand, with clocks propagated through
the built trees. Setup is judged at SS, and hold at SS and FF. The SRAM macros
get the same derates as in the bank's constraints, because the top's
constraints name no macro. Hold inside a partition can read a few picoseconds
worse flat than alone, so a partition closed with no hold margin may fail
here.

The kit has typical views (0.7 V, 25 C) of both SRAM macros and no others.
The bank's constraints scale the macros' delays and setup checks as the
kit's own registers scale, by 1.47 at SS and 0.72 at FF, with the 5% OCV on
top, and keep the typical hold checks. Every timing figure of the bank, of
the top (through the bank's timing views) and of the flat timing therefore
rests on these scaled typical views and is an estimate until the macros have
views of their own at SS and FF.

``make ir-sum`` reads the ``drop/VDD`` and ``drop/VSS`` items of each level's
sign-off report, and adds the worst partition's static drop to the top's on
the same rail. The sum is held to the specification's 2.5% per rail. Each
level's own share (1.7% for the top, 0.8% for a partition) is judged by
sign-off, and the check takes that verdict from the report. The top's
analysis draws a partition's current at the centre of each of its supply pin
shapes, so each abstract writes its M6 straps as pieces 10 um long. Whole
straps would load the flit check at eleven points in its middle column, which
read 4.60% on VDD where the pieces read 0.39% on the same layout.

Both print the figures below and exit non-zero on a miss, on a missing input
and on a line they cannot read.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Figure
     - Meaning
   * - ``flat_setup_wns_MODE_slow_ps``, ``flat_setup_tns_MODE_slow_ps``
     - worst and total negative setup slack at SS
   * - ``flat_hold_wns_MODE_CORNER_ps``
     - worst hold slack at SS and FF
   * - ``flat_boundary_CHECK_wns_MODE_CORNER_ps``
     - worst slack of a path through a partition pin (the ``PATH`` lines list
       the five worst)
   * - ``ir_LEVEL_RAIL_pct``
     - a level's static drop, as its report gives it
   * - ``ir_sum_RAIL_pct``, ``ir_sum_RAIL_mv``
     - the top's drop plus the worst partition's

Until the levels are routed, ``make flat-timing FLAT_PARASITICS=none`` times
the placed netlists on ideal clocks without SPEF. Every session then prints a
``NOTE`` line saying so, and its figures are not sign-off figures.

Hand-off views
==============

``make handoff LEVEL=NAME`` writes a level's abstract (LEF), its Liberty
views and SPEF at SS, TT and FF, its routed netlist and one SDC per sign-off
mode, ``handoff/NAME.func.sdc`` and ``handoff/NAME.shift.sdc``. Each SDC is
written from the routed database and its extraction at SS with that mode's
constraints read, and stands alone. Its times are in ps and its loads in fF,
the kit's units, and it has no ``set_units`` line. The port budgets count
from the clock pin of the register nearest the mean clock arrival, which the
file names. Sign-off picks that register again at each corner on its own
extraction, so port paths timed with the file can differ from sign-off's by
a few picoseconds.

Metal-only respin
=================

The base revision carries two hooks for the next stepping, which changes V1
and above only. Both revisions are delivered at every level, and the two
changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Change
     - Base revision
     - Respin
   * - 1
     - The completion record of the issue decision has a kept AO21 forming
       ``posted_ok = stamp_ok | (ro & pass_enable)``, with ``pass_enable`` on a
       kept tie-low cell.
     - The input is moved to a kept tie-high cell, so a completion with RO set
       may pass posted requests.
   * - 2
     - The flit check carries a per-flit corrected bit to the CRC decision.
       ``status_flags[15]`` is tied low and ``status_clear[15]`` is unused, and
       both are carried to STATUS bit 15 through the synchronizers and read
       mux.
     - A spare flop on an ungated ``clk`` leaf near the CRC decision becomes a
       sticky flag, set when a corrected flit still fails the CRC, read in
       STATUS bit 15 and cleared by writing 1.

Each change uses at most 30 gates, taken from the spare cells that the
specification places in the base. Signal routing starts at M2, so no M1 wire
needs to change.

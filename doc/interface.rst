=======================
RXTL Interface
=======================

.. sectnum::
   :suffix: .

This document gives what is seen at the ports and registers of ``rxtl``. The
rules behind the values (flit format, sequence rules, TLP formats, ordering and
credits) are in the specification, and the sizes in the derivations.

Ports
=====

Every output is driven from a register (planned). Budgets are the external delays in the
functional mode, and every port outside the test group is unconstrained in
shift mode.

Clocks and resets
-----------------

The clock and reset ports are listed below.

===========  ===  =====  =====================  ============================================================
Port         Dir  Width  Timing                 Meaning
===========  ===  =====  =====================  ============================================================
``clk``      in   1      0.952 ns               core clock, south edge at the centre
``rst_n``    in   1      asynchronous           reset of the whole port on ``clk``, active low
``hclk``     in   1      2.5 ns                 AHB clock, east edge, asynchronous to ``clk``
``hresetn``  in   1      released on ``hclk``    AHB reset, active low
===========  ===  =====  =====================  ============================================================

MAC
---

The MAC ports are on the south edge under the flit check and are sampled on
``clk`` with an input delay of 340 ps.

==============  ===  =====  ==============================================================
Port            Dir  Width  Meaning
==============  ===  =====  ==============================================================
``mac_valid``   in   1      a beat is present
``mac_first``   in   1      1 for beat 0 (flit bytes 0 to 127), 0 for beat 1 (128 to 255)
``mac_data``    in   1024   beat, byte i at bits [8i+7 : 8i]
==============  ===  =====  ==============================================================

Transmit layer
--------------

The transmit layer ports are on the west edge and are driven on ``clk`` with an
output delay of 340 ps.

=======================  ===  =====  ===================================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===================================================================
``txl_acknak_valid``     out  1      one-cycle pulse per Ack or Nak
``txl_acknak_nak``       out  1      0 Ack, 1 Nak, with the pulse
``txl_acknak_seq``       out  10     expected sequence number E after the decision
``txl_dlp_valid``        out  1      one pulse per flit that passes the CRC
``txl_dlp_data``         out  48     {DLP0, DLP1, ..., DLP5}, DLP0 in bits 47:40
``txl_fc_ph``            out  12     posted header credit limit, granted since reset, mod 4096
``txl_fc_nph``           out  12     non-posted header credit limit, mod 4096
``txl_fc_cplh``          out  12     completion header credit limit, mod 4096
``txl_fc_pd``            out  16     posted data credit limit (16 bytes), mod 65536
``txl_fc_npd``           out  16     non-posted data credit limit, mod 65536
``txl_fc_cpld``          out  16     completion data credit limit, mod 65536
``txl_cpl_valid``        out  1      one pulse per completion issued or popped as a discard
``txl_cpl_tag``          out  14     its Tag
``txl_cpl_last``         out  1      it is the last completion of its request
``txl_cpl_dcred``        out  6      its data credits, 0 to 32
=======================  ===  =====  ===================================================================

Fabric
------

The fabric ports are on the north edge above the centre. The TLP channel is
driven on ``clk`` with an output delay of 370 ps, and the credit returns are
sampled with an input delay of 400 ps.

=======================  ===  =====  ===================================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===================================================================
``fab_tlp_hdr_valid``    out  1      a TLP starts, its header is on ``fab_tlp_hdr`` this cycle
``fab_tlp_hdr``          out  192    stored header
``fab_tlp_class``        out  2      0 P, 1 NP, 2 Cpl, with ``fab_tlp_hdr_valid``
``fab_tlp_data_valid``   out  1      a data line is on ``fab_tlp_data``
``fab_tlp_data``         out  1024   data line, payload byte j of the line in bits [8j+7 : 8j]
``fab_tlp_data_last``    out  1      the line is the last of its TLP
``fab_crd_hdr``          in   3      bit c returns one header credit of class c
``fab_crd_data``         in   3      bit c returns one line credit (128 bytes) of class c
=======================  ===  =====  ===================================================================

AHB-Lite
--------

The AHB-Lite slave is on the east edge, on ``hclk``, with 1.1 ns of external
delay on inputs and outputs.

===================  ===  =====  =======================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  =======================================================================
``ahb_hsel``         in   1      slave select
``ahb_haddr``        in   12     byte address, bits [1:0] ignored
``ahb_htrans``       in   2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``       in   1      1 write, 0 read
``ahb_hsize``        in   3      only 3'b010 (32 bits) is supported
``ahb_hwdata``       in   32     write data, in the data phase
``ahb_hready``       in   1      previous transfer complete on the bus
``ahb_hreadyout``    out  1      this slave is ready
``ahb_hresp``        out  1      0 OKAY, 1 ERROR
``ahb_hrdata``       out  32     read data
``ahb_irq``          out  1      interrupt, active high, registered on ``hclk``
===================  ===  =====  =======================================================================

Test
----

The test ports are on the east edge and are used in shift mode only.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``scan_en``      in   1      scan shift enable
``test_mode``    in   1      test mode, enables every clock gate
``scan_in``      in   89     chain inputs
``scan_out``     out  89     chain outputs
===============  ===  =====  ====================================================================

The chains map to the bits of ``scan_in`` and ``scan_out`` as below.

=========  ====================  =======
Bits       Level                 Clock
=========  ====================  =======
31:0       ``u_flit_check``      ``clk``
43:32      ``u_bank0``           ``clk``
55:44      ``u_bank1``           ``clk``
67:56      ``u_bank2``           ``clk``
79:68      ``u_bank3``           ``clk``
87:80      top                   ``clk``
88         top                   ``hclk``
=========  ====================  =======

Transfers
=========

MAC beats
---------

A beat is taken at a rising ``clk`` edge with ``mac_valid`` = 1. Beat 1 of a
flit follows its beat 0 in the next cycle, and the next flit may start in the
cycle after a beat 1 or later. Any other order is a framing error. The beats
must not exceed the link rate (specification, Beats and bytes).

Fabric channel
--------------

A TLP starts in the cycle in which ``fab_tlp_hdr_valid`` = 1. A TLP with data
sends its ``lines`` lines in consecutive cycles, the first in its header cycle,
and marks the last with ``fab_tlp_data_last``. A header-only TLP may start in
a cycle in which another TLP's lines flow. At most one TLP starts per cycle.
DW positions past the payload in a TLP's last line are undefined.

The fabric returns credits one per class and kind per cycle. After ``rst_n``
every counter is 0, and the fabric sends its initial credits from E4 on. A TLP
starts only when its class holds at least one header credit and ``lines`` line
credits.

Flow-control outputs
--------------------

The ``txl_fc_`` limits are 0 from reset and first rise at E6 of the release
sequence. They then grow one step per class and cycle to the steady-state
limits given in the derivations. A link partner that sends as soon as it sees
a credit has its first TLP beat taken at E7 at the earliest. Each limit
changes by at most one header credit or 8 data credits per cycle. A header
limit never exceeds the TLPs of its class received in accepted flits by more
than the cap of the class, and no header limit rises while the beat queue of
the flit check has a backlog (specification, Flow-control credits).

AHB transfers
-------------

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. Every 32-bit transfer completes with zero wait states
and OKAY. A transfer with another ``ahb_hsize`` gets the two-cycle ERROR response
(``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 1, then both 1) and has no effect.
IDLE and BUSY transfers complete with OKAY and no effect. Reads of unmapped
addresses return 0 and writes to them or to read-only registers are ignored,
all with OKAY. Write data is applied at the end of the data phase, so a read
in the next transfer returns the new value.

Registers
=========

The registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. The map is below, with reset values after ``hresetn`` for the
``hclk`` registers and after ``rst_n`` for the ``clk`` ones.

==========  ==================  =======  ============  ===================================================================
Offset      Name                Access   Reset         Content
==========  ==================  =======  ============  ===================================================================
0x000       ID                  RO       0x52584C31    block identifier
0x004       CTRL                RW       0x00000000    bit 0 COUNT_CLEAR_ON_SNAPSHOT
0x008       STATUS              RO/W1C   0x00000000    bits 6:0 the sticky flags of the flit check (specification, Status
                                                       and counters), bits 14:7 reserved, bit 15 spare (reads 0 in the
                                                       base revision)
0x00C       IRQ_ENABLE          RW       0x00000000    bits 7:0 and 15, one enable per STATUS bit
0x010       SNAPSHOT            W/RO     0x00000000    bit 0 writes 1 to request a snapshot and reads 0, bit 1 reads 1
                                                       while the request is pending
0x020       CNT_CORRECTED       RO       0x00000000    flits corrected (event 0)
0x024       CNT_CRC_FAIL        RO       0x00000000    flits that failed (event 2)
0x028       CNT_NAK             RO       0x00000000    Naks sent (event 3)
0x02C       CNT_ACCEPTED        RO       0x00000000    flits accepted (event 4)
0x030       CNT_RO_HELD         RO       0x00000000    cycles with an RO completion head held only by an older posted TLP
0x034       CNT_TLP_P           RO       0x00000000    posted TLPs started on ``fab_tlp_``
0x038       CNT_TLP_NP          RO       0x00000000    non-posted TLPs started on ``fab_tlp_``
0x03C       CNT_TLP_CPL         RO       0x00000000    completions started on ``fab_tlp_``
0x040       SEQ                 RO       0x00000000    bits 9:0 the expected sequence number E
==========  ==================  =======  ============  ===================================================================

The counters are 32 bits, count on ``clk`` and wrap. A counter register shows
the value captured by the last snapshot, and a snapshot captures every counter
in the same ``clk`` cycle. The counter registers read 0 from at most 4 ``hclk``
cycles after the ``clk`` side enters reset until the first snapshot after it,
and ``hresetn`` alone leaves them unchanged. With COUNT_CLEAR_ON_SNAPSHOT set, every counter
restarts from 0 in the capture cycle. Discard pops are not counted in
CNT_TLP_*.

STATUS bits 6:0 and 15 are held in the flit check on ``clk``; bits 14:7 read
0. IRQ_ENABLE bit 7 is writable and has no effect. A W1C is carried to ``clk`` through a handshake, so a read of STATUS
right after a W1C may still show the bit for up to 8 ``hclk`` cycles.
``ahb_irq`` is the OR of STATUS AND IRQ_ENABLE, registered on ``hclk``.

SEQ holds a copy of E taken on ``clk`` and carried to ``hclk`` as one value, so
a read never shows a mix of two values. It may lag E by a few ``hclk`` cycles
and follows E within 8 ``hclk`` cycles after ``hresetn``. While ``rst_n`` is
asserted SEQ keeps its last value, and it follows E within 8 ``hclk`` cycles
after E4.

Resets at the ports
===================

The ports behave as below while their reset is asserted and when it ends. The
release sequence and minimum lengths are in the specification.

========================  ===================================================  =============================================
Ports                     While in reset                                       First transfer taken
========================  ===================================================  =============================================
``mac_``                  ignored (not counted, no framing error)              at E4
``fab_crd_``              ignored, the credit is lost                          at E4
``txl_`` outputs          valids 0, credit limits 0                            first decision after E4, limits from E6
``fab_tlp_`` outputs      valids 0                                             after the first TLP commits
``ahb_``                  no transfer taken, ``ahb_hreadyout`` = 1,            in the first ``hclk`` cycle after ``hresetn``
                          ``ahb_hresp`` = 0, ``ahb_hrdata`` = 0,               rises
                          ``ahb_irq`` = 0
========================  ===================================================  =============================================

No control output is unknown after either reset. A beat 1 taken at E4 has no
beat 0 before it and is a framing error.

Meeting requests
================

Where two requests meet on one address or resource, the outcome is fixed as in
the table below, or the order is stated to be free.

==============================================================  ==========================================================================
Requests                                                        Outcome
==============================================================  ==========================================================================
W1C and a new event of one STATUS bit in one ``clk`` cycle        the bit stays set, the event is never lost
W1C written while an earlier W1C is still in transit            both apply, every bit written 1 is cleared once
SNAPSHOT written while a request is pending                     the write is ignored, the pending snapshot completes once
Event and capture in one cycle with COUNT_CLEAR_ON_SNAPSHOT     the snapshot holds the count before the event, and the counter restarts
                                                                at 1
CTRL written while a snapshot is pending                        order free, the capture uses the old or the new bit
Counter register read while a snapshot is pending               order free per register, old or new snapshot value
STATUS read in the cycle in which a flag reaches ``hclk``       order free, the next read shows the flag
SNAPSHOT written while the ``clk`` side is in reset             bit 1 stays 1, the capture is taken after E4. The ``clk`` side is in
                                                                reset from the fourth ``clk`` edge that samples ``rst_n`` low until E4,
                                                                and a request written earlier may complete before the reset
Other AHB access while ``rst_n`` is asserted                    taken, STATUS and the counter registers read their reset values once
                                                                the reset has reached ``hclk``, SEQ keeps its last value, W1C has no
                                                                effect
AHB transfer in the first cycle after ``hresetn`` rises         taken and completed
Beat while ``rst_n`` is asserted or before E4                   ignored
Framing error followed by a beat 0 in the next cycle            the partial flit is dropped and counted, the beat 0 starts a new flit
Two pops to one bank in consecutive cycles                      both served, in pop order, each at the fixed pop latency
Pop of a discard head                                           entry and lines freed, lines read with ``out_*_valid`` = 0, nothing on
                                                                ``fab_tlp_``, ``txl_cpl_`` pulses for a completion
Commit of a header and the refresh read of the same slot        the refresh returns the new header (bypass)
Payload read and write of one group in one cycle                the read is served, the write waits in the skid
Fabric credit return and TLP start of one class in one cycle    both apply (count + return - start)
Split (take) or pop and a flow-control grant of one class       all apply, and older counts only make the checks stricter
Header and data grant of one class in one cycle                 both apply, the data check does not depend on the header grant
Eligible heads of several classes                               round robin among the classes
A head ordered by the bank's mark and not by the top's compare  eligible, either suffices
==============================================================  ==========================================================================

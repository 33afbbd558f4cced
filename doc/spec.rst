==========================================================
RXTL Receive Data-Link and Transaction Layer Specification
==========================================================

.. sectnum::
   :suffix: .

Design
======

RXTL is the receive data-link and transaction layer of one PCIe 6.0 x16 root
port in flit mode, built in ASAP7 for 1.05 GHz at the SS corner (0.63 V,
100 C). It takes 256-byte flits from the MAC as two 1,024-bit beats, corrects
and checks them, acknowledges them to the transmit layer, splits them into TLPs,
buffers the TLPs in four queue banks and issues them to the I/O fabric under
PCIe ordering rules and fabric credits. Freed buffer space is returned to the
transmit layer as flow-control credits. Control and status are read over a
32-bit AHB-Lite slave on the fabric clock.

The design has three levels, listed below with their planned sizes.

==========  ================  ===================  ===========  ======================================
Level       Module            Instances            Cells        Macros per instance
==========  ================  ===================  ===========  ======================================
Top         ``rxtl``          1                    14,134 own   none (holds the five partitions)
Flit check  ``flit_check``    ``u_flit_check``     95,060       none
Queue bank  ``queue_bank``    ``u_bank0`` to       48,772 each  3 ``fakeregfile_128x64``,
                              ``u_bank3``                       8 ``fakeram7_64x256``
==========  ================  ===================  ===========  ======================================

The cell counts are those of the first synthesis with registers kept; the
plan's estimates were 30,000, 65,000 and 50,000. The flit check came out 46%
over its estimate and stays below what sign-off runs in one level, so the line
width stays at 128 bytes. The sizing parameter ``LINE_BYTES`` sets the bank line width
and the fabric data width. The RTL supports 128 only, which the output
throughput needs. A line is 128 bytes (32 DW).

The RTL is frozen at commit fee8a87, where the register file's crossings
changed. The partitions' RTL is as at the first freeze, commit b03f2b1. At
that commit the starting utilizations (flit check 60.3%, banks 62.0%) give
partitions of 306.0 x 91.8 um and 192.9 x 203.6 um and a die of 1,120.8 x
224.1 um (0.251 mm\ :sup:`2`), as the derivations show. A later RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded with the runs.

The data path runs as follows. The flit check corrects each flit with the FEC,
checks its CRC and applies the sequence rules. The beats of an accepted flit
enter the beat queue. The splitter walks the TLPs of the head beat and sends up
to four TLP segments per cycle on the beat bus, which passes through the banks
in a registered chain. Each bank stores the headers and payload of its own TLPs
and reports the head of each class to the issue unit in the top. The issue
unit pops one TLP per cycle, and the bank returns its header and lines on the
output chain to the fabric channel.

Clocks, modes and resets
========================

Clocks
------

The two clocks below are asynchronous to each other.

=========  ===========================  ==================  ===================  ==========================
Clock      Functional period            Shift period        Uncertainty          Domain
=========  ===========================  ==================  ===================  ==========================
``clk``    0.952 ns (1.05 GHz)          10 ns               setup 22 ps,         every level except the
                                                            hold 8 ps            top's register file
``hclk``   2.5 ns (400 MHz)             10 ns               60 ps                AHB-Lite slave and
                                                                                 register file (top only)
=========  ===========================  ==================  ===================  ==========================

Setup is timed at SS with 5% OCV, and hold at SS and FF.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz. Every clock gate has its test
enable on ``scan_en | test_mode``. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so that hold in shift is repaired behind the clock gates,
and only the sign-off modes set them by case analysis.

Resets
------

Each clock domain has its own active-low reset. Every flip-flop has a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset. Both clocks must run while their reset is asserted.

``rst_n`` is asynchronous to ``clk`` and resets the whole port on ``clk``. The
MAC, the transmit layer and the fabric port of this root port are reset with
it. The top synchronizes it in two flops and distributes it through one
registered stage per destination. Each partition registers its ``rst_n`` input
once more, and so does the top's own logic. With E0 the first rising ``clk``
edge that samples ``rst_n`` high, the release proceeds as in the table below.

======  ====================================================================
Edge    Event
======  ====================================================================
E0      first synchronizer flop samples 1
E1      second synchronizer flop releases
E2      distribution registers release
E3      partition input registers and the top's own reset register release
E4      first edge at which ``mac_`` beats and ``fab_crd_`` returns are taken
E6      first flow-control credit limits raised on ``txl_fc_``
======  ====================================================================

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite defines. The
register file uses it with at most one register stage and accepts a transfer in
the first ``hclk`` cycle after it rises.

The minimum low times are 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles
for ``hresetn``. Assertion passes the same four register stages as release,
so every ``clk`` flop is held in reset for as many edges as ``rst_n`` is
sampled low, 15 or more for a pulse of the minimum length. This also clears
the ``clk`` half of every handshake to ``hclk``. The ``hresetn``
time covers the register stage and the two-flop synchronizers on the ``hclk``
side.

A reset of one domain alone has the effects listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - State that is reset
     - State that is kept
   * - ``rst_n``
     - Sequence state (E = 1, L = 0, NORMAL, B = 0), beat queue, queues and
       pointers of every bank, issue counts, fabric credit counters,
       flow-control credit limits (they restart at 0), sticky status flags,
       event counters and their snapshots. Every stored TLP is lost.
     - CTRL and IRQ_ENABLE. The ``hclk`` side keeps working, and a SNAPSHOT
       request made meanwhile completes after E4 with the counts taken since
       E4.
   * - ``hresetn``
     - CTRL, IRQ_ENABLE, ``ahb_irq``, the ``hclk`` halves of the W1C and
       snapshot handshakes, and the ``hclk`` copy of SEQ.
     - Every ``clk`` state, including the sticky flags, counters, snapshots and
       all traffic. STATUS shows the ``clk``-side flags again once they are
       synchronized.

A W1C or snapshot request that is in transit when either side is reset may
take effect or be lost, and the next request after the reset completes
normally. No port accepts a transfer while the logic behind it is in reset.

Flit format
===========

Beats and bytes
---------------

A flit is 256 bytes carried in two beats on consecutive cycles. Beat 0
(``mac_first`` = 1) carries flit bytes 0 to 127 and beat 1 (``mac_first`` = 0)
bytes 128 to 255. Byte i of a beat is ``mac_data[8*i+7 : 8*i]``. Flits arrive at
most one every two cycles, with gaps only between flits, and there is no
backpressure. A beat 1 without a beat 0 in the previous cycle, or a beat 0 not
followed by beat 1, is a framing error. The partial flit is then dropped and
counted as a CRC failure.

The MAC must deliver flits at no more than the link rate of 128 GB/s, while a
beat in every cycle would be 134.4 GB/s. Every 21 consecutive cycles must
therefore hold at least one cycle without a beat. The beat queue relies on
these cycles to drain (derivations, Beat queue depth).

The bytes of a flit are allocated as follows.

==========  ======================================================================
Bytes       Content
==========  ======================================================================
0 to 235    TLP bytes, 59 DW. DW n is {byte 4n, 4n+1, 4n+2, 4n+3}, byte 4n in
            bits 31:24.
236 to 241  DLP bytes 0 to 5
242 to 249  CRC, byte 242 = crc[63:56] to byte 249 = crc[7:0]
250 to 255  FEC check bytes
==========  ======================================================================

FEC
---

The FEC has three interleaves. Byte i belongs to interleave k = i mod 3 at
codeword position j = i div 3, so interleave 0 has 86 symbols and interleaves 1
and 2 have 85. The symbols are in GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The syndromes of an
interleave are S0 = XOR of c_j and S1 = XOR of c_j * alpha^j. The check bytes
are 252 and 255 for interleave 0, 250 and 253 for interleave 1, and 251 and 254
for interleave 2, and the sender sets them so that S0 = S1 = 0.

Each interleave is decoded on its own. With S0 = S1 = 0 it has no error. With
S0 and S1 both nonzero and S1 = S0 * alpha^p for a position p of the
interleave, byte c_p is corrected by XOR with S0. Any other case is
uncorrectable and the flit fails. A flit is corrected when at least one
interleave was corrected.

CRC
---

The CRC-64 is computed over bytes 0 to 241 after correction with the
polynomial 0x42F0E1EBA9EA3693 (ECMA-182). The register starts at all ones, the
bytes are taken in order 0 to 241, each with its most significant bit first,
and there is no reflection and no final XOR. The flit passes when the result
equals bytes 242 to 249 after their own correction.

DLP bytes
---------

DLP byte 0 is flit byte 236 and DLP byte 5 is flit byte 241. Their fields are
listed below.

============  ========================  ==============================================================
Field         Bits                      Meaning
============  ========================  ==============================================================
Flit type     DLP0[7:6]                 00 IDLE, 01 NOP, 10 PAYLOAD, 11 reserved (treated as NOP)
PFP           DLP0[5]                   Prior Flit was Payload
Replay cmd    DLP0[4:3]                 00 explicit (the field is this flit's number), 01 Ack and
                                        10 Nak (the field is the partner's Ack or Nak of our flits,
                                        and this flit's number is implicit), 11 reserved (treated
                                        as explicit)
NULL          DLP0[2]                   the TLP that began in an earlier flit and ends in this flit
                                        is nullified (ignored when no such TLP ends here)
Seq field     {DLP0[1:0], DLP1[7:0]}    10-bit sequence field
DLLP          DLP2 to DLP5              one DLLP payload, passed on unchanged
============  ========================  ==============================================================

Only PAYLOAD flits carry TLP bytes and sequence numbers. IDLE and NOP flits
give no bytes to the splitter, and a TLP that spans flits continues in the next
PAYLOAD flit.

Sequence and Ack/Nak
====================

The receiver implements the flit-mode subset of the PCI Express Base
Specification, Revision 6.0, section Flit Sequence Number and Retry. Sequence
numbers run from 1 to 1023, 0 is reserved, and next(1023) = 1. After reset the
expected number E is 1, the last good payload number L is 0 (none), the mode is
NORMAL and the bad count B is 0.

Each flit is handled by these rules after FEC and CRC.

1. A flit that fails (CRC mismatch, uncorrectable FEC or framing error) is
   dropped. In NORMAL, B is incremented and saturates at 2. Nothing is sent.
2. The DLP bytes of every good flit go to ``txl_dlp_``, in every mode and also
   when the flit is dropped.
3. In NAK_SCHEDULED a flit is accepted only if it is a PAYLOAD flit with an
   explicit number equal to E. It then sets E = next(E), L = its number, mode
   NORMAL and B = 0, and sends Ack(E). An explicit PAYLOAD flit that is a
   duplicate (d from 1 to 511, as in rule 5) is dropped and answered with
   Nak(E) again, and the mode stays NAK_SCHEDULED. Every other flit is dropped
   silently. The repeated Nak is needed because a lost Nak and lost Acks would
   otherwise leave the partner replaying flits that are dropped unanswered.
4. In NORMAL with B > 0, a good flit with B = 2 or PFP = 1 is dropped, Nak(E)
   is sent, the mode becomes NAK_SCHEDULED and B = 0. Otherwise B is set to 0
   and rule 5 applies.
5. In NORMAL, IDLE and NOP flits cause nothing. A PAYLOAD flit has the number N
   given by its field when explicit, or next(L) when implicit (next(0) = 1).
   With d = (E - N) mod 1023 on the ring of 1023 values (v maps to v - 1):

   * d = 0: the flit is accepted, E = next(E), L = N, and Ack(E) is sent.
   * d from 1 to 511: the flit is a duplicate and is dropped, L = N, and Ack(E)
     is sent.
   * d from 512 to 1022, or an explicit N = 0: Nak(E) is sent and the mode
     becomes NAK_SCHEDULED.

Ack(E) and Nak(E) are one-cycle pulses of ``txl_acknak_valid`` with
``txl_acknak_nak`` 0 or 1 and ``txl_acknak_seq`` = E after the decision. Only
the beats of accepted flits enter the beat queue.

TLP formats
===========

Header
------

DW0 of every flit-mode TLP has the fields below.

=========  ======================================================
Bits       Field
=========  ======================================================
31:24      Type
23:21      TC
20:16      OHC: [0] OHC-A, [1] OHC-B, [2] OHC-C (1 DW each),
           [4:3] OHC-E of 0, 1, 2 or 4 DW
15:13      TS, trailer size in DW
12:10      Attr: [2] IDO, [1] RO, [0] No Snoop
9:0        Length in DW (0 means 1024)
=========  ======================================================

The base header has 3 + Type[5] DW. The header has H = base + OHC DW. The OHC
DWs follow the base header in the order OHC-A, OHC-B, OHC-C, OHC-E. A TLP
has a payload of Length DW when Type[6] = 1, and its total size is H plus the
payload plus TS. In requests, DW1 holds the Requester ID in [31:16], EP in [15]
and the Tag in [13:0]. In completions, DW1 is laid out the same way and DW2
holds the Completer ID in [31:16], the status in [15:13] and the Byte Count in
[11:0] (0 means 4096). EP and every other header bit go to the fabric unchanged.

Type codes
----------

The type codes and their flow-control classes are listed below.

==================  ===========================  =======  ==========================
Type                TLP                          Class    Note
==================  ===========================  =======  ==========================
0x00                NOP                          none     1 DW, skipped
0x03, 0x20          MRd32, MRd64                 NP
0x40, 0x60          MWr32, MWr64                 P        data
0x30 to 0x37        Msg                          P        4-DW base
0x70 to 0x77        MsgD                         P        4-DW base, data
0x4C, 0x6C          FetchAdd                     NP       data
0x4D, 0x6D          Swap                         NP       data
0x4E, 0x6E          CAS                          NP       data
0x0A                Cpl                          Cpl
0x4A                CplD                         Cpl      data
any other           malformed                    P        counted as posted
==================  ===========================  =======  ==========================

A DW whose Type is 0x00 at a TLP start is a 1-DW NOP whatever its other bits.

Malformed TLPs
--------------

A TLP is malformed when its type is unknown, when it carries data with a Length
over 128 DW (the maximum payload is 512 bytes, 4 lines), when TS is not 0
(trailers are not supported), or when it is a Msg or MsgD with a base other
than 4 DW. Its DWs are skipped. It is dropped at the splitter without a bank or
stamp, sets MALFORMED, and its credits count as received and freed at once.
Orthogonal header content that the port does not store (OHC-C, OHC-E) never
makes a TLP malformed. A malformed TLP sets MALFORMED only, also when the NULL
bit ends it.

Stored header
-------------

A stored header is 192 bits (6 DW). It is the header RAM word and the value of
``fab_tlp_hdr``. The layout is hdr[191:160] = DW0, hdr[159:128] = DW1 and so
on to hdr[31:0] = DW5.

====  ==================================================
DW    Content
====  ==================================================
0     DW0 with the OHC field rewritten to {000, OHC[1:0]}
1..3  base header, DW3 = 0 for a 3-DW base
4     OHC-A, 0 when absent
5     OHC-B, 0 when absent
====  ==================================================

OHC-C and OHC-E are dropped after flow-control accounting. Every format that
the port stores fits, as the derivations show.

Payload DW k of a TLP goes to line k div 32, at DW position k mod 32, and DW
position m of a line sits at bits [32m+31 : 32m], with the payload bytes in
the order of ``mac_data``: payload byte 4m+i of a line is in bits
[32m+8i+7 : 32m+8i], so a payload DW is not in the header's DW format. A data TLP occupies
ceil(Length/32) lines, and a TLP without data occupies none.

Completions
-----------

A completion is the last of its request when it has no data, when its status
is not 0, or when Byte Count + LA is at most 4 x Length. LA is Lower
Address[1:0], carried in bits [1:0] of OHC-A (DW4 of the stored header), and
is 0 when OHC-A is absent. A Byte Count of 0 (4096) is never last by the
third test.

Splitter and banks
==================

Beat queue and slots
--------------------

Accepted beats enter the beat queue, whose depth is derived in the
derivations. The splitter walks the TLP DWs in order (beat 0 holds DW 0 to 31
and beat 1 DW 32 to 58) and carries a TLP across beats and flits. In each cycle
(slot) it sends the head beat on the beat bus with up to four TLP segments, at
most one per bank. A segment is the DWs of one TLP inside the beat. A beat with
more segments is sent again in the following slots with the remaining
segments and is never dropped. NOPs are skipped and take no segment. A
malformed TLP is skipped but counts as one of the four TLP starts of its slot.

Bank assignment and stamps
--------------------------

Stored TLP number n since reset goes to bank n mod 4, and every segment of a
TLP goes to the bank of its TLP. Each stored TLP carries two 10-bit stamps.
``class_seq`` is the count of earlier stored TLPs of its class, and
``posted_stamp`` is the count of earlier stored posted TLPs. For a posted TLP
the two are equal.

Beat bus
--------

The beat bus carries ``beat_*_valid``, ``beat_*_data[1023:0]`` and
``beat_*_desc[143:0]``. The flit check drives one copy towards each inner bank,
and each bank registers it and passes it to the next bank outwards. The
descriptor of bank b is ``desc[36*b +: 36]`` with the fields below.

========  ==============  ==========================================================
Bits      Field           Meaning
========  ==============  ==========================================================
0         seg_valid       a segment for this bank
5:1       start_dw        first DW of the segment in the beat
10:6      end_dw          last DW of the segment, inclusive
11        first           the segment holds DW0 of the TLP
12        last            the segment holds the last DW of the TLP
13        discard         with last, the TLP is nullified
15:14     class           0 P, 1 NP, 2 Cpl (with first)
25:16     class_seq       with first
35:26     posted_stamp    with first
========  ==============  ==========================================================

In the slot of a TLP's first segment, or for a malformed TLP in the slot that
parses its DW0, the flit check reports the TLP start to the top on
``beat_take_*``. Start k of the slot (0 to 3) has ``beat_take_valid[k]``,
``beat_take_class[2k+:2]``, ``beat_take_stored[k]`` (0 for malformed),
``beat_take_bank[2k+:2]``, ``beat_take_lines[3k+:3]`` and
``beat_take_dcred[9k+:9]``. The data credits are ceil(Length/4) for a TLP with
data and 0 otherwise. ``beat_take_backlog`` is 1 while a beat waits in the beat
queue because a beat before it took a second slot. It is registered one cycle
behind the queue.

Bank storage
------------

Each bank divides its header and payload stores into one circular region per
class, with the sizes below.

=======  ============  ==============
Class    Header slots  Payload lines
=======  ============  ==============
P        48            64
NP       32            16
Cpl      48            48
Total    128           128
=======  ============  ==============

The header store is three ``rxtl_regfile_128x64`` side by side (bits 191:128,
127:64 and 63:0). The head and successor of each class are held in full in
bank registers, and each pop refills the successor with one RAM read, so the
store sees at most one read and one write per cycle. A RAM read of a slot
written in the same cycle takes the new header through a bypass. Beside each
header slot the bank keeps ``class_seq``, ``posted_stamp``, discard, RO (Attr[1]
of a completion) and the line count in flops.

The payload store is eight ``rxtl_sram_64x256``, four per line-parity group.
Even lines are in group 0 and odd lines in group 1. Every region has an even
size, so the parity alternates across a region wrap. A read has priority over
a write in a group, and a write waits in a skid buffer until its group is free.
The skid depth is derived in the derivations and an assertion checks that it
never overflows.

Commit
------

A TLP becomes visible on ``head_*`` only after its last segment, at a fixed
commit latency after its last slot that covers the worst wait of a line in the
skid. The inner banks (``bank_index`` 1 and 2) receive the beat one cycle
earlier and add one cycle, so that every bank commits at the same latency
after the slot leaves the flit check. A nullified TLP (discard with last) is
committed as a discard head.

Ordering and issue
==================

Ordered pointer
---------------

For NP and Cpl, each bank keeps an ordered pointer per class. The entry at the
pointer is compared with ``pop_posted_count``, the top's count of issued posted
TLPs before the decision that is registered with the same pop. When
((count - stamp) mod 1024) < 512 the entry is marked ordered and the pointer
advances, at most one entry per cycle. Stamps do not decrease along a
class queue, so the ordered entries are always a prefix of the queue. The mark
is kept for every queued entry, so a later wrap of the count never blocks an
ordered entry again. The derivations show that the window of 512 separates
blocked entries from ordered ones.

Head summary and pop
--------------------

Each bank reports two entries per class on registered outputs, the head (e = 0)
and its successor (e = 1), with entry index i = 2 x class + e. The fields are
``head_valid[i]``, ``head_ordered[i]`` (NP and Cpl only, 0 for P),
``head_discard[i]``, ``head_ro[i]``, ``head_seq[10i +: 10]``,
``head_stamp[10i +: 10]`` and ``head_lines[3i +: 3]``.

The top pops with ``pop_valid`` and ``pop_class`` to one bank and broadcasts
``pop_posted_count`` with it. The pop pipeline runs as follows, counting from
the top's pop register at edge t.

=======  ===============================================================
Edge     Step
=======  ===============================================================
t        pop register in the top
t+1      bank input register
t+2      header RAM read; ``head_*`` shows the old successor as head
t+3      bank summary register holds the refreshed successor
t+4      summary register in the top
t+5      next-TLP record of each class; ``fab_tlp_`` shows the header
         and the first line
=======  ===============================================================

The summary registers take the head buses together with the compares of
each sequence number and stamp with the issued counts plus 0 to 3. The counts
are each bank's own copies, taken from the count registers one edge late, so
that neither the head buses nor the copies carry logic of the decision across
the strip. The summary registers sit by the banks' pins at both ends of the
strip. In the next cycle the entries of each class are merged at the centre
into two records of the next TLP of that class, one for the count before the
decision of that cycle and one for the count after it. The decision picks
between them, so it runs over three registered records beside it.

Entries are matched by sequence number, not by position. An entry whose pop
has not yet reached the summary no longer matches, because its number is
below the class count. With two pops of one bank and class in flight neither
entry matches, and that class waits for the refresh.

Pops to one bank in consecutive cycles, of the same or different classes, are
served. A pop of a discard head frees its entry and lines and sends nothing.
It still reads its lines, with ``out_*_valid`` = 0, to keep the read parity
pattern.

Output chain
------------

Each bank registers ``out_hdr_valid``, ``out_hdr``, ``out_data_valid`` and
``out_data`` towards the top and takes ``out_in_*`` from the bank outside it.
The outer banks (0 and 3) have ``out_in_*`` tied to 0. For a pop sampled at the
bank input at edge T, an outer bank drives its header and first line after
edge T+2 and line k after edge T+2+k. An inner bank delays its own data by one
cycle and registers the outer bank's chain once, so at the top every pop
registered at edge t has its header and first line on the inner bank's
``out_*`` after edge t+4.

Issue rules
-----------

The issue unit makes one decision per cycle over the twelve heads. Posted TLPs
issue in arrival order, so the next one is the P head whose ``class_seq``
equals the posted issued count. NP and Cpl each issue in arrival order within
the class, and only when ordered, which is either the bank's mark or the top's
own compare of the head's stamp with the current posted issued count by the
rule of the ordered pointer. P may pass NP and Cpl, and NP and Cpl may pass
each other. Among the eligible classes the choice is round robin.

A TLP issues only when its class has at least one fabric header credit and
``lines`` line credits. A TLP with data uses the data bus for ``lines``
consecutive cycles starting with its header cycle, and a header-only TLP may
start while another TLP's lines flow. One TLP starts per cycle. A discard head
is popped in its turn under the same order rules, needs no credit and sends
nothing, but holds the data bus for its lines and advances the issue counts of
its class (and the posted issued count, if posted).

For respin change 1, the record of the next completion has ``posted_ok =
stamp_ok | (ro & pass_enable)`` built from one kept AO21 in the decision. In
the base revision ``pass_enable`` comes from a kept tie-low cell, so
completions keep strict order.

Credits
=======

Fabric credits
--------------

The top keeps per class a header credit counter and a line credit counter,
both 0 after reset. ``fab_crd_hdr[c]`` and ``fab_crd_data[c]`` each return one
credit of class c (0 P, 1 NP, 2 Cpl) per cycle, a line credit being 128 bytes.
A TLP start takes one header credit and ``lines`` line credits. A return and a
start of the same class in one cycle are both applied.

Flow-control credits
--------------------

The top reports cumulative credit limits to the transmit layer on
``txl_fc_ph``, ``txl_fc_nph`` and ``txl_fc_cplh`` (header credits granted since
reset, mod 4096) and ``txl_fc_pd``, ``txl_fc_npd`` and ``txl_fc_cpld`` (data
credits of 16 bytes, mod 65536). For each class the outstanding credits are
H = granted headers - received headers and D = granted data - received data,
where a TLP is received when it is reported on ``beat_take_*``. Each bank's
free header slots and lines per class are taken at split and freed at pop.

Each class has a fixed cap on its outstanding header credits, 9 for P and 5
each for NP and Cpl. Per class and cycle, one header credit is granted when
H + 1 <= cap, H + 1 <= min over banks of free headers and
ceil(D/8) + min(H + 1, D) <= min over banks of free lines. In the same cycle
8 data credits (one line) are granted when
ceil((D + 8)/8) + min(cap, D + 8) <= min over banks of free lines. For NP a
data step is granted only while fewer than 2 data credits are outstanding,
so that NP data stays at 9 or less while a partner that holds 1 can still
send the largest non-posted payload (32 bytes, 2 credits). The checks are made
from registered counts that may be a few cycles old. A take or a pop in the
same cycle as a grant is applied with it, and neither can break the bound,
because a take is subtracted from the free space no later than its credits
from H and D, and a late pop only makes the checks stricter. The limits
reached after reset are derived in the derivations.

No header credit is granted in any class while ``beat_take_backlog`` is 1.
The TLP starts that reach the splitter while the beat queue has a backlog are
then those outstanding when it began, at most the sum of the caps, 19. A
backlog drains only in cycles that bring no beat to the queue. The cycles
without a beat that the link rate leaves (Beats and bytes) drain every backlog,
and the header grants then resume (derivations, Beat queue depth).

The caps are set per class rather than as one shared cap, so that credits that
the link partner holds unused in one class can never starve another class. The
data grant always leaves room for the lines of a full header allowance. A burst
of header-only TLPs takes no lines, so H returns to its cap as soon as header
slots are free, and header credit can never turn into data credit.

The caps limit throughput when the credit loop is long, because no more than
9 posted, 5 non-posted and 5 completion headers can be outstanding. A class
reaches the full rate only when a credit returns to the link partner within
the time that its outstanding TLPs take on the link. Nine posted writes of 256
bytes are 2.25 KB, which is 18 cycles at 128 bytes per cycle (17.1 ns), so full
input rate needs a credit loop of at most 18 cycles, from the partner sending
a TLP to seeing its credit again. Five completions of 256 bytes need a loop of
at most 10 cycles, and smaller TLPs need a shorter loop in proportion.

The port's own part of the loop runs from the edge that takes beat 0 of the
flit that carries a TLP to the step of the header limit on ``txl_fc_`` that
returns its credit, with the fabric taking TLPs at once. It is 16 cycles for
a TLP whose credit returns at the split: a TLP without data, a non-posted
request, and a TLP whose data credits are a multiple of 8. Another posted
request or completion with data, while the link partner holds its whole data
allowance, returns its credit at its pop, 30 cycles after the edge that takes
the beat holding its last DW, because the lines of its data leave room for the
full header allowance only then (testbench, credits run).

The bank of a TLP follows the count of stored TLPs of every class, so the link
partner can steer any outstanding TLP to any bank by sending TLPs of other
classes first. The bound therefore uses the smallest free space over the four
banks, and a class that is not popped stops when its fullest bank is full. A
stream of header-only reads with the fabric holding NP credits is stored as 32
in the bank that takes the first read and 31 in each other bank, 125 in all.

Completion credits follow the same rule. The link is advertised infinite
completion credits, and the transmit layer uses ``txl_fc_cplh`` and
``txl_fc_cpld`` to gate its own non-posted requests.

Completion report
-----------------

For every completion that is issued or popped as a discard, the top pulses
``txl_cpl_valid`` with ``txl_cpl_tag`` (DW1[13:0]), ``txl_cpl_last`` (by the rule
of the completion section) and ``txl_cpl_dcred`` (its data credits, 0 to 32).
The pulse comes one cycle after its header is, or would be, on
``fab_tlp_``. The transmit layer uses it to release the part of each
request's completion reservation that was not used. A malformed completion is
never reported.

Latencies and throughput
========================

The fixed latencies are listed below, counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Latency
   * - Beat 0 input edge to ``txl_acknak_`` at the pins
     - 6: 5 to the flit check's output register and one register at the pin
       (the limit is 8)
   * - Beat 0 input edge to ``txl_dlp_`` at the pins
     - 6, as Ack/Nak
   * - Last slot at the flit check to ``head_*``
     - 12 edges after the flit check's beat register, at every bank; it
       covers the write skid's worst wait of 6 cycles
   * - Pop register to the next header of that bank and class being eligible
     - The successor is popped at t+1 at the earliest, and the entry after it
       at t+6 (eligible from t+5), against the 7 that the requirement allows
   * - Pop register to the header on ``fab_tlp_``
     - 5

The input carries one flit per two cycles, 128 bytes per cycle (134.4 GB/s
against the link's 128 GB/s). Because the channel starts one TLP per cycle,
the input rate holds for TLPs of about 118 bytes and more. The output carries
128 bytes of payload per cycle while the banks are backlogged. The testbench
measures ``in_bytes_per_cycle`` over the cycles in which the MAC sends accepted
flits back to back, and ``in_link_bytes_per_cycle`` over all cycles with the
MAC at the link rate (one beat-free cycle in 21, 121.9 bytes per cycle), and
``out_bytes_per_cycle`` over a random mix of 256- and 512-byte posted
writes and completions and over 128-byte posted writes alone. The rates of
other mixes are measured and recorded with the runs.

Status and counters
===================

The flit check holds the sticky flags and pulses the events below on
``clk``. The top counts the events on ``clk``.

=====  =================  ===========================================  =====  ================================
Flag   Name               Set by                                       Event  Pulse
=====  =================  ===========================================  =====  ================================
0      CORRECTED          a flit with a corrected interleave           0      flit corrected
1      UNCORRECTABLE      an uncorrectable interleave                  1      uncorrectable flit
2      CRC_FAIL           every failed flit (CRC mismatch,             2      failed flit
                          uncorrectable or framing error)
3      NAK                a Nak sent                                   3      Nak sent
4      MALFORMED          a malformed TLP                              6      malformed TLP
5      NULLIFIED          a nullified TLP                              7      nullified TLP
6      DUPLICATE          a duplicate flit                             5      duplicate
14:7   reserved           reads 0
15     spare              tied low in the base (respin change 2)
=====  =================  ===========================================  =====  ================================

Event 4 (flit accepted) has no flag. ``status_clear[15:0]`` carries one-cycle
clear pulses from the top, and ``status_expected_seq[9:0]`` carries E. A flag
that is cleared and set in the same cycle stays set.

Floorplan
=========

The outline is a 5:1 rectangle between the MAC and PHY on the south edge and
the I/O fabric on the north edge. The transmit layer is on the west edge, and
AHB and scan are on the east edge. The die size and the partition sizes are
derived from the cell counts and starting utilizations (flit check 60%, banks
62%) in the derivations. The partitions stand in one row from west to east.

==============  ==================  ===========  ============================================
Position        Instance            Orientation  Note
==============  ==================  ===========  ============================================
West end        ``u_bank0``         MY           outer bank
West, inner     ``u_bank1``         MY           inner bank
Centre, south   ``u_flit_check``    R0           3.84 um above the banks, ``mac_`` buffers below
Centre, north   top logic           n/a          issue unit, fabric channel, credit return
East, inner     ``u_bank2``         R0           inner bank
East end        ``u_bank3``         R0           outer bank
==============  ==================  ===========  ============================================

Each bank has an inner edge towards the centre and an outer edge. The beat
enters on the inner edge and leaves registered on the outer edge, and the
output chain enters on the outer edge and leaves on the inner edge. Both side
edges carry the same pin segments at the same heights, so one bank design
serves both sides mirrored. The beat segment faces the flit check and the
chain segment faces the top logic. The unused beat outputs of the outer banks
stay open.

In a bank the eight payload macros stand in two rows along the north and south
edges, set in from both side edges. In each row the first macro faces its pins
west, the middle two stand back to back with their pins outward and the last
faces east, so that every pin edge has a full-height logic column of its own
(15, 13.5, 13.5 and 13.5 um from the inner edge). No macro blocks M4 at either
side edge. The three header register files stand 55 um apart in the middle
region, 22 um below the north row, near the summary and pop logic. Macros are
placed R0 or MY only, because their pins are on M4.

Only M7 is free to the top above the partitions, running north-south. Every
other east-west top net (``txl_``, ``ahb_``, scan, resets, the head and pop buses,
the clock spine) runs in a band of standard-cell rows along the north edge.
Channels between partitions are at most 12 um and hold no standard-cell rows.
Pins are placed up to one per track on M4 and M6, with no M6 power straps
through the pin zones, and the floorplan script holds a pin budget for each
edge segment.

Power plan
==========

Partitions route signals on M2 to M6 and have their power pins on M6. The top
routes signals on M2 to M7. Its grid has M7 straps under the M9 straps, where
the partitions' M6 pins land, and M8 and M9 for power only. No signal is
routed on M1 at any level, so a respin can change V1 and above alone. The top
grid is fed from flip-chip bumps on M9, VDD and VSS staggered, with each rail's
bumps at most 40 um apart. The sign-off configuration names points along the
strap under each bump's pad as power sources. A partition's abstract gives
each of its M6 supply straps as pieces one M7 strap pitch (10 um) long, so
that the top's IR analysis, which loads a block at the centre of each supply
pin shape, draws the partition's current along its straps as its cells do.

The static IR-drop limit of 2.5% per rail is split into 1.7% for the top grid
and 0.8% inside a partition, because the drops add. Power analysis uses
3.0 mW per ``fakeram7_64x256`` and 1.5 mW per ``fakeregfile_128x64``. The
power estimate and the bump pitch are derived in the derivations.

Clock tree, test and spares
===========================

The ``clk`` tree of the top runs along the north band to each partition's clock
pin on its north edge and to the top registers. It is balanced against the
clock latency of each partition's timing view. In the banks the SRAM clock
pins hang on the register tree.

Scan is full mux-D scan. Chains do not mix clocks, and no chain ends on a
synchronizer's first stage. The flit check has 32 chains, each bank 12, and
the top 8 on ``clk`` and 1 on ``hclk``, all at top ports. SLVT is at most 32% of
each level's cells.

Spare cells take 2 to 3% of each level's cell area, so that every site is
within 25 um of a spare flop and of each spare gate type. Spare flops sit on
existing clock leaves and scan chains, and spare inputs are tied through V1 and
above. For respin change 2 the flit check carries a per-flit corrected bit to
the CRC decision. The spare bit 15 of ``status_flags`` and ``status_clear`` is
carried through the top's synchronizers and read mux to STATUS bit 15, and the
spare flop that becomes the sticky flag sits on an ungated ``clk`` leaf near the
CRC decision.

Protocol models
===============

Two models check the protocol rules. The first is the Ack/Nak
replay protocol between a transmitter with a replay buffer and this receiver,
over a link that corrupts and drops flits, with small sequence numbers so that
the wrap is reached. The second is the issue pipeline, cycle by cycle, with
the two-deep summaries, stamps, ordered pointers, pops, refresh latency and
credits. Both pass. The replay model found that a lost Nak together with lost Acks
livelocks the link unless an explicit duplicate in NAK_SCHEDULED is answered
with Nak(E) again, which the sequence rules now state. It also showed that
implicit numbering is safe only if the MAC never loses a whole flit silently
(a lost flit must show as a framing error), and that the first payload flit
of a replay must carry an explicit number. The issue model confirmed that an
ordered bit kept only for heads, or a discard pop that is not counted in its
class, breaks the port, and that the refresh must take a header written to
the same slot in the same cycle. The models' own notes give sizes, run times
and what each leaves out.

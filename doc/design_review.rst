==================
RXTL Design Review
==================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and the plan was fixed after each finding. Findings
R1 to R26 come from the first review. R27 to R31 come from a second review of
the fixed plan, and R32 to R37 from the runs that followed. The table gives
each finding with its failing case, severity, fix and the test or run that
covers it. A test marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With one summary entry per bank and class, masked until its refresh, a
       backlog of 512-byte posted writes starts a TLP only every fifth cycle,
       102 bytes per cycle instead of 128, and 26 for 128-byte TLPs.
     - high
     - Head and successor reported per class, refresh within 4 cycles, order
       kept by stamps instead of age compares.
     - Workload run of 128-, 256- and 512-byte posted writes and completions
       with ``out_bytes_per_cycle`` at 128. Issue pipeline model.
   * - R2
     - A beat of ten 3-DW reads passes the CRC and is acknowledged, and the six
       reads beyond the first four are dropped. They never complete and their
       credits leak.
     - high
     - Beat queue after the accept decision, four segments per slot, a dense
       beat split over several slots. Only malformed TLPs are dropped, with
       their credits returned. The queue depth of 8 beats holds against the
       header caps of R33, as the derivations show.
     - Back-to-back flits packed with 3-DW and 4-DW reads up to the granted
       credits, every TLP delivered once and every credit returned.
   * - R3
     - A read waits for non-posted fabric credits while 1,024 posted writes
       pass it. The age compare wraps and the read waits about 4 us more.
     - medium
     - Stamps per class. The sticky bit per head proposed first was not
       enough, see R27.
     - The test of R27.
   * - R4
     - A bank streams one TLP's lines from a payload group while another TLP's
       lines complete into the same group. The group is single-port, the MAC
       has no backpressure and the output slot is fixed.
     - medium
     - Reads have priority and writes wait in a skid buffer. Its size was
       corrected by R30.
     - Full-rate input and output with a scoreboard on every payload byte, and
       the skid assertion.
   * - R5
     - A credit bound that charges a line to every header-only TLP caps reads
       by the non-posted line region instead of the header region.
     - medium
     - Lines bounded by D/8 + min(H, D). The NP class settles at its header
       cap of 5, as the derivations show, so reads alone keep 5 outstanding.
     - Run dense checks that the NPH outstanding reaches its cap of 5 after
       reset and again after its reads drain.
   * - R6
     - Counters on ``hclk`` fed through pulse synchronizers lose up to two
       thirds of the corrected-flit events, which come every 1.905 ns.
     - high
     - Event counters on ``clk`` beside their sources, read through a snapshot
       handshake.
     - A correctable error in every flit, CNT_CORRECTED equal to the flits sent.
   * - R7
     - With ``hresetn`` through a synchronizer, the first NONSEQ after release
       is completed OKAY by a slave still in reset. On ``clk`` a beat or credit
       sent during the release latency is dropped, and a lost credit never
       returns.
     - high
     - ``hresetn`` used directly, the ``rst_n`` release stated up to E4, and
       the neighbours reset with ``rst_n``.
     - Each reset alone in mid-traffic, an AHB access in the first cycle after
       ``hresetn``, the first beat and credit at E4, resets at minimum length
       from a random start state and in each cycle of a crossing. Counters
       run: counter registers and SEQ across a reset of one domain, at each
       offset of the snapshot and SEQ handshakes.
   * - R8
     - Flit 100 fails and flits 101 to 104 arrive before the Nak leaves.
       Accepting them shifts every later number, and Naking each asks for five
       replays.
     - high
     - NAK_SCHEDULED drops later flits without another Nak until E arrives.
       Only payload flits take numbers, compared on the ring.
     - Replay model with 2-bit numbers. One corrupted flit, good
       flits, then replay, with one Nak, no loss, no duplicate and the wrap
       reached.
   * - R9
     - A bank of 62,000 cells at 128-byte lines would pick 64 as nearer the
       estimate and halve the drain rate.
     - high
     - ``LINE_BYTES`` stays 128 unless a level exceeds what sign-off runs in one
       level. An estimate that is off corrects the planned size.
     - Cell counts of the first synthesis recorded with the runs.
   * - R10
     - About 0.31 W on 0.18 mm\ :sup:`2` through thin M9 with bumps 50 um apart
       drops about 1.4% in the top against a 1.0% share.
     - medium
     - Each rail's bumps at most 40 um apart and named as sources. The split
       was revised by R25.
     - Static IR at every level with the bump sources (planned).
   * - R11
     - Respin change 1 needs the RO bits, which the base removes as unused, and
       a spare gate 25 um away costs more than the path has.
     - high
     - RO registered in the base and counted in CNT_RO_HELD. One kept AO21 on
       the completion record of the issue decision, with a kept tie-low input
       that the respin re-ties high.
     - Equivalence of the respin to the changed RTL, sign-off of the respin,
       base layers unchanged (planned).
   * - R12
     - Respin change 2 lacks a corrected bit at the CRC decision, loses an
       unread spare status bit in synthesis, and a flag on a gated leaf is
       neither reset nor cleared.
     - high
     - Corrected bit carried to the CRC decision, spare status and clear bits
       through the synchronizers and read mux, spare flop on an ungated leaf.
     - Base testbench reads STATUS bit 15 as 0, respin testbench sets and
       clears it (planned).
   * - R13
     - About 2,470 pins on the bank's inner edge, of which about 1,970 fit with
       macros blocking M4 and M6 straps in the way.
     - medium
     - Macros set in from the edge, a logic column at the edge, pins up to one
       per track on M4 and M6, no M6 straps in the pin zones. The derivations
       count 2,387 pins per side edge.
     - Pin access and global-route overflow at the first floorplan.
   * - R14
     - With scan enable held by case analysis, the ICG passes no edge in the
       timer, so shift hold behind gates is not repaired.
     - medium
     - The flow leaves ``scan_en`` and ``test_mode`` free, only the sign-off
       modes hold them.
     - Shift-mode timing at FF in sign-off.
   * - R15
     - A signal wire on M1 cannot change in a respin of V1 and above.
     - medium
     - Signal routing starts at M2 at every level.
     - Layer check in CI and the respin's layer comparison (planned).
   * - R16
     - The kit's register-file model is single-port and ORs writes, and the
       SRAM has only a stub.
     - medium
     - Own models of both macros from their Liberty and LEF pins.
     - Testbench and gate simulation on the own models.
   * - R17
     - The partner's Ack flits carry its acknowledgement in the sequence field
       with an implicit own number, and a check against E Naks them. After 1023
       comes 1.
     - high
     - The flit-mode rules restated in the specification.
     - Replay model. Runs with Ack flits, NOP flits inside a
       spanning TLP and a wrap past 1023.
   * - R18
     - UpdateFC DLLPs and the partner's Acks in the DLP bytes go nowhere, and a
       nullified TLP spanning two flits is issued.
     - high
     - ``txl_dlp_`` carries the DLP bytes of every good flit. Store and forward,
       nullified TLPs discarded with their credits returned, EP kept.
     - DLP bytes of every good flit checked, a nullified spanning TLP never
       issued and its credits returned, a poisoned TLP issued with EP.
   * - R19
     - Popping bank 0 at t and bank 1 at t+1 puts two lines on bank 1's output
       register in one cycle.
     - medium
     - Chain registered in every bank, inner banks delay their own data, equal
       pop-to-data latency.
     - Assertion of the fixed pop-to-data latency per bank (planned).
   * - R20
     - A refresh of slot s+1 meets the commit of a new header into it and
       reports the old occupant.
     - medium
     - The refresh bypasses a same-cycle write, fixed refresh latency, commit
       latency covering the skid wait.
     - Issue pipeline model with a commit and a refresh of one slot.
       A header arriving into a queue being popped (planned).
   * - R21
     - A 512-byte TLP whose second flit is Naked is in neither the outstanding
       count nor a bank's space during the replay. A root port must advertise
       infinite completion credits.
     - medium
     - Lines taken at split. Infinite completion credits to the link, with
       ``txl_fc_cpl*`` gating the transmit layer's requests. Trailers not
       supported.
     - A TLP spanning a replay into a nearly full bank, completion space never
       exceeded with the transmit layer gated (planned).
   * - R22
     - A 64-bit write with OHC reaches 7 DW, over the 6 DW stored.
     - low
     - OHC-C and OHC-E dropped after flow-control accounting, every stored
       format shown to fit.
     - A TLP with OHC beyond the stored width (planned).
   * - R23
     - With one start per cycle, some mixes of 128-byte TLPs cannot reach
       128 bytes per cycle.
     - medium
     - The workload of each figure is stated and other mixes are measured.
     - Workload runs over the stated mixes, other rates recorded with the runs
       (planned).
   * - R24
     - The inner bank hands about 1,220 chain bits to a top logic that faces
       only 36 to 47 um of bank edge, inside a macro row where only M6 can be
       pinned.
     - high
     - Macros set in from both side edges with logic columns, a chain segment
       of 60 to 68 um, the top logic that tall and the flit check at most about
       100 um, a pin budget per segment.
     - Pin access and global-route overflow at the bank edges at the first
       floorplan (planned).
   * - R25
     - At the likely power density the top grid drops 1.3% to 2.7% at 50 um
       bumps while a partition drops 0.2% to 0.9%, so the split is the wrong
       way round.
     - medium
     - Top 1.7%, partitions 0.8%, bumps at most 40 um apart, power estimated
       before the grid.
     - Static IR at every level with the bump sources and the summed-drop
       script (planned).
   * - R26
     - 16 flit check chains give about 1,000 flops each against 340 per bank,
       and spare flops in 12 um channels have no clock leaf.
     - low
     - 32 chains in the flit check and 12 per bank, no rows in the channels.
     - Scan shift simulation through every chain, spare density script
       (planned).
   * - R27
     - A sticky ordered bit per head protects only the head. Requests queued
       behind it are compared only when they become the head, by which time
       the posted count may have wrapped, and they hang until it wraps again.
     - high
     - An ordered pointer per bank and class that marks every queued entry,
       one per cycle.
     - Run ordering: three reads queued in bank 0 while 1,650 posted writes
       pass them, each issued 8 cycles after its NP credit. Issue pipeline
       model.
   * - R28
     - The transmit layer reserves completion space for the most completions a
       request can produce. When fewer or smaller ones arrive, the unused part
       is never released, and the completion limits run out.
     - high
     - ``txl_cpl_*`` reports the tag, last flag and data credits of each issued
       or discarded completion, and the transmit layer releases the unused
       reservation at the last one. After a timeout it releases the
       reservation only when no late completion can arrive, and a late
       completion takes its space and is returned as usual.
     - Every run checks the tag, last flag, data credits and timing of each
       completion on ``txl_cpl_``; run ordering adds Unsupported Request
       completions without data and the Lower Address boundaries. The late
       completion after a timeout is not tested.
   * - R29
     - A nullified or malformed TLP leaves a gap in the class sequence or the
       posted count, and the issue unit waits for it forever.
     - high
     - Nullified TLPs are committed as discard heads, popped and counted in
       turn without sending. Malformed TLPs are dropped before stamping.
     - Run tlpformat: four nullified and two malformed TLPs between stamped
       requests, every later TLP issued in order.
   * - R30
     - Reads of 1-line TLPs of the three classes can hit one payload group
       three cycles running, and a skid of two or three lines overflows.
     - high
     - Skid of 4 lines and a commit latency that covers a 6-cycle wait, derived
       for three classes, region wrap and discard pops, with an assertion.
     - Run dense: 134 starts of the three classes reading one payload group
       of one bank in consecutive cycles, every region wrapped, discard pops
       included, with the skid assertion.
   * - R31
     - The header store would need a commit write, an output read and a
       successor refresh in one cycle, three accesses on a two-port macro.
     - high
     - Head and successor headers held in bank registers, one RAM read per pop
       refills the successor.
     - Run dense: five back-to-back pops of one bank and class while later
       headers commit, every header checked. Issue pipeline model.
   * - R32
     - The one-cycle issue decision gathers the heads of banks at both ends of
       the strip and pops them in the same cycle. Placed at SS, the top
       missed by 846 ps on that path.
     - high
     - Three stages: each bank's summary is compared with copies of the
       class counts beside the bank, two next-TLP records per class are
       registered at the centre, and the decision runs over three records.
       After a pop at t the successor is popped at t+1 at the earliest and
       the entry after it at t+6, eligible from t+5 (at most 7).
     - Issue pipeline model with the added stage, the workload run (128 bytes
       per cycle out) and placement of the top.
   * - R33
     - The beat queue holds 8 beats, enough for a burst of 19 TLP starts,
       while the credit unit advertised 88 headers over the three classes. A
       partner that packs 20 TLPs a flit overflows the queue after the flits
       were acknowledged.
     - high
     - Fixed. Caps on the outstanding header credits of each class in the
       credit unit, 9 posted, 5 non-posted and 5 completion, so that at most
       19 TLP starts are outstanding, with an assertion on each cap. No header
       credit is granted while the flit check reports a backlog in the beat
       queue, so credits returned within a burst no longer let more TLP
       starts through, and an assertion checks the hold. The queue keeps 8
       beats and absorbs the 4 extra slots of 19 starts. A backlog holds the
       header credits until it drains, which the link rate of the MAC
       interface ensures.
     - The beat queue's overflow assertion and the credit unit's cap and
       hold assertions in every run. None fires in the ten runs, and the
       backlog reaches 3 beats at most. A directed burst on the flit check
       alone, with a NOP DW at the start of each beat, keeps the queue within
       its 8 entries with 19 TLP starts (4 extra slots) and overflows it with
       20 (5 extra slots); that burst is not part of the testbench runs.
       Run dense sends the derivation's pattern of NOP-led beats followed by
       NOP payload flits at the link rate and checks that no header limit
       rises while the backlog lasts; it reaches 6 of the 8 entries. Every
       run sends at the link rate, at most 20 beats in a row.
   * - R34
     - A burst of header-only posted writes or completions moves credit from
       headers to data for good, because the grant rule raises data credits
       while the bound holds: posted headers fell to 1 to 3 with 484 to 496
       data credits outstanding.
     - medium
     - A data grant leaves room for the lines of a full header allowance,
       ceil((D + 8)/8) + min(cap, D + 8) within the free lines, so header-only
       TLPs take no line that H needs to return to its cap.
     - Run credits opens with 200 messages and 200 header-only completions
       packed densely and checks that posted and completion headers come
       back to their caps. The credit monitor in every run and the
       idle-credit check at the end of each run.
   * - R35
     - Both partitions overflow at global route in their outlines. The flit
       check asked for 96% of the derated M2 to M6 capacity (M4 107%, M6
       114%) and the bank 76%, with a 15.5 um column between two facing
       pin edges of about 520 pins each. Wire by its driving register showed
       the flit check's check tree (about 250 mm), its ``mac_`` inputs, which
       entered on half the south edge and fanned out over all of it (about
       200 mm), and the two beat copies (about 300 mm, inherent).
     - high
     - Flit check: the check tree summed by 64-bit slices of the beat and
       joined with their neighbours, so each slice sits beside its input bits
       and only 112 sums cross the partition; the second tree register
       dropped; ``mac_`` pins on every sixth M5 track across the whole south
       edge; M6 power straps at twice the pitch. Bank: four logic columns,
       one for each pin edge of a macro row, the beat segment moved up to
       start at 25 um, and the header regfiles spread 55 um apart below the
       north row. This changes the bank floorplan of the plan, which had
       three columns.
     - Global route of every partition, with the congestion check in CI;
       detailed route and the sign-off routing and DRC checks. The reworked
       check tree was proved equal to the one before it by a combinational
       equivalence check of the two RTL versions (ABC, cec).
   * - R36
     - The credit unit summed only the low 7 bits of each start's data
       credits. A malformed posted write of 509 DW or more (Length 0 is
       1,024 DW) counts as received with up to 256 credits, so 128 or 256
       data credits were lost for good, and posted data sat idle at 50
       credits with 64 lines free.
     - medium
     - The full 9 bits are summed (pair sums of 10 bits, class sum of 11).
     - Run tlpformat: malformed writes of 600 and 1,024 DW, then the
       idle-credit check.
   * - R37
     - A non-posted data step was granted only with no NP data credit
       outstanding. A partner that holds 1 credit and needs 2 for a 32-byte
       compare-and-swap waits for ever.
     - medium
     - A step is granted while fewer than 2 NP data credits are outstanding,
       so NP data stays at 9 or less.
     - Run credits: 1-credit fetch-and-adds leave the partner one NP data
       credit, then a 32-byte compare-and-swap is sent 19 cycles later. The
       case fails against the old rule. The credit monitor holds NP data to
       9 in every run.

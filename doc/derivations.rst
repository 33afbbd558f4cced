=========================
RXTL Sizes and Margins
=========================

.. sectnum::
   :suffix: .

The main sizes and margins of RXTL are derived here from the first synthesis,
the kit's macro and track sizes and the rules of the specification. Figures
still marked (planned) have not been measured on a layout yet.

Partitions and die
==================

Cell area
---------

The first synthesis (registers kept) gave the cell counts and areas below,
about 0.16 um\ :sup:`2` a cell in the flit check and 0.17 in the bank, where
the plan had assumed 0.125. The macro sizes come from their LEF views:
``fakeram7_64x256`` is 33.25 x 46.8 um (1,556.1 um\ :sup:`2`) and
``fakeregfile_128x64`` is 8.36 x 33.6 um (280.9 um\ :sup:`2`), so a bank
carries 13,291.5 um\ :sup:`2` of macros.

Partition sizes
---------------

Utilization is cells plus macros over the core area. The table below gives
each partition's synthesized size, its starting utilization target and the
outline chosen for it (the derivation stands in the floorplan settings).

==========  =======  ===============  ===============  ===========  ===============  ==================
Level       Cells    Cell area        Macro area       Target       Core area        Outline
==========  =======  ===============  ===============  ===========  ===============  ==================
Flit check  95,153   14,607 um²       0                60%          27,039 um²       306.0 x 91.8 um
Bank        48,772   10,221 um²       13,291.5 um²     62%          37,981 um²       192.9 x 203.6 um
Top         14,134   2,476 um²        0                none         band and centre  north band 16 um
==========  =======  ===============  ===============  ===========  ===============  ==================

After floorplanning (tap cells) the flit check starts at 60.3% and a bank at
62.0%, read by the floorplan check at the RTL freeze (commit b03f2b1). The
flit check had grown to 62.4% before its check tree was summed by slices. The banks take the full
height of the partition row. The flit check is 91.8 um tall, so the top logic
above it has the height that the output-chain pin segment needs (section Pins
per edge segment).

Inside a bank the two macro rows are 4 x 33.25 = 133 um wide, which leaves
55.6 um for four logic columns of 15, 13.5, 13.5 and 13.5 um, one for each pin
edge of a row. Each macro edge has about 520 pins, and a net leaving it
vertically needs about 520 / 36.5 = 14.3 um of column on M3 and M5 at the
global router's derating, so a column between two facing pin edges would need
twice the width. Each macro row is 46.8 um tall.

Die and channels
----------------

The four channels between the side-by-side partitions are 9.9 to 10.3 um,
under the 12 um limit. They carry the beat and output-chain buses straight
across on M4 and M6 at matching pin heights and hold no standard-cell rows.
The die is

* width 4 x 192.9 + 306.0 + 4 x 10 (about) = 1,120.8 um,
* height 203.6 + 16 (north band) + margins = 224.1 um,

which is 5.0 to 1, the 5:1 outline, and 0.251 mm\ :sup:`2`.

The flit check stands 3.84 um above the banks' row. The 13 rows under it
hold a buffer at every ``mac_`` pin and the hold delay of those inputs, which
count their budget from the top's mean clock arrival while the flit check's
registers capture up to 70 ps later at SS. Its beat pins meet the banks'
3.84 um lower, a jog that the channels take on M5 and M7, and the top logic
above it keeps 108 um of height. The plan's first
estimate of 970 x 194 um rested on 0.125 um\ :sup:`2` a cell and would have
filled the flit check to 120%.

Pins per edge segment
=====================

M4 (pitch 48 nm) and M6 (pitch 64 nm) give 20.8 and 15.6 tracks per um on a side
edge, 36.5 in all. The pin budget uses every second track on both layers,
18.2 pins per um, so that every pin has a free track beside it for access.
North and south edges use M5 in the same way, 10.4 pins per um, but for the
``mac_`` pins, which take every sixth M5 track so that they spread over the
whole south edge of the flit check, each beat bit below its own slice of the
check tree. The segments are sized below.

=====================  ======================================  =====  ==========  ===============
Segment                Signals                                 Pins   Edge used   Budget
=====================  ======================================  =====  ==========  ===============
Bank, beat             valid, data 1,024, descriptor 144       1,169  64.1 um     66 um (planned)
Bank, output chain     2 valid, header 192, data 1,024         1,218  66.8 um     68 um (planned)
Flit check, each side  beat copy                               1,169  64.1 um     66 um (planned)
Flit check, south      ``mac_``                                1,026  295.5 um    of its 301.6 um
Bank, north            head 162, pop 13, scan 24, clock,       205    19.7 um     of 189 um
                       resets, test, ``bank_index``
=====================  ======================================  =====  ==========  ===============

The beat segment lies beside the flit check (25.0 to 90.6 um of the bank's
height) and the chain segment beside the top logic (from 96 um up), on both
side edges of every bank. The beat segment starts at 25 um, not at the bank's
foot, because over the south macro row a crossing net has only M6, which holds
about 450 nets there at the router's derating. Starting at the foot, 855 beat
bits had lain beside the south row, and the rest detoured into the band
between the rows. At one pin per track the chain would need 33.4 um, which is
the margin left if pin access proves easy.

Top band height
===============

The north band carries every east-west top net. Its busiest cut is just east of
the centre column, and the nets crossing it are counted below.

===========================================================  ====
Nets                                                         Count
===========================================================  ====
Head and pop buses of ``u_bank2`` and ``u_bank3`` (2 x 175)    350
``ahb_`` ports (87), ``hclk``, ``hresetn``                       89
Scan ports of the flit check, the top and the western banks   130
``scan_en``, ``test_mode``, two bank resets, clock spine         5
Total                                                         574
===========================================================  ====

The western cut carries 570 (``txl_`` 167, two head and pop buses 350, scan 48,
others 5). The horizontal layers give 64.2 tracks per um (M2 27.8, M4 20.8,
M6 15.6). At 60% use the band needs 574 / (0.6 x 64.2) = 14.9 um, so it is
15 um tall (planned). Global-route overflow at the first floorplan confirms
it.

Credits per class
=================

The grant rule of the specification raises the header limit by one and the
data limit by 8 in the same cycle as long as both fit. From reset the header
limits grow to their caps, and the free header slots never bind. The data
limits grow until the lines charged for a full header allowance,
ceil(D/8) + min(cap, D), reach the free lines of the class, so D settles at
8 x (line region - cap). The non-posted data credits stay at 8 from reset
(a step waits until fewer than 2 are left, so they never exceed 9) and
charge at most 2 + 5 = 7 of the 16 lines, where 88 data credits would charge
all 16. The
steady state with nothing consumed is given in the table below.

=======  ============  ===========  =============  ==============  ======================
Class    Line region   Header       Headers        Data            Lines charged
                       region                                      (D/8 + min(H, D))
=======  ============  ===========  =============  ==============  ======================
P        64            48           9              440 (7,040 B)   64
NP       16            32           5              8 (128 B)       6
Cpl      48            48           5              344 (5,504 B)   48
Total                               19
=======  ============  ===========  =============  ==============  ======================

The first limits rise at E6 and every class takes one step per cycle. The
non-posted data limit settles at E6, the non-posted and completion header
limits at E10, the posted header limit at E14, the completion data limit at
E48 and the posted data limit at E60, as the top-level simulation shows.
Outstanding credits never exceed 9 headers and 440 data credits in any
class.

The bound holds against the worst use of the credits because only a TLP with
data takes lines, and a TLP with d data credits takes ceil(d/8) lines, at most
d/8 + 1. Summed over the TLPs with data, at most min(H, D) of them, this gives
D/8 + min(H, D). A data grant charges min(cap, D) instead of min(H, D), so the
lines that H needs to return to its cap stay free once the stored TLPs are
popped.

Every outstanding TLP is charged against the fullest bank, because the link
partner can place it in any bank by sending TLPs of other classes first. A
class that is not popped therefore fills one bank and stops one entry short
in the others. Reads stored round robin from bank 0 with the fabric holding
NP credits stop at 32 + 3 x 31 = 125. One more read credit would let the
partner overflow bank 0 with three posted writes sent ahead of the read.

Beat queue depth
================

The walk takes up to four steps in a slot, and every TLP start takes a step.
The continuation of a TLP from the beat before takes no step, but its bank
holds a fourth stored start back to the next slot. A NOP DW at the position
where the first TLP of a beat would start also takes a step. A beat with k TLP
starts therefore takes at most ceil((k + 1)/4) slots, which is floor(k/4) more
than one. Beats arrive at most one per cycle, so while they keep arriving every
extra slot leaves one more beat in the queue. A burst of T TLP starts costs at
most floor(T/4) extra slots, its first beat included.

The queue writes each flit into a free pair of entries one cycle before its
commit, while the pair of the flit before it is still held for its pops. With
no backlog it therefore holds 4 entries, and every extra slot adds one, so the
depth needed is 4 + floor(T/4).

The flit check reports a backlog while a beat waits in the queue behind an
extra slot, and the credit unit grants no header credit while it does. The
report stops the grants three cycles after the slot that starts the backlog. A
TLP start taken in that slot lowers H in the grant checks only seven cycles
after it, so its credit cannot be granted again before the grants stop. Every
TLP start that reaches the walk from that slot until the backlog is gone was
therefore outstanding at it, and credits returned within a burst of
back-to-back flits no longer add to it. T is bounded by the header caps,
9 + 5 + 5 = 19, including the completions that the transmit layer has
reserved. The depth needed is 4 + floor(19/4) = 8 entries, which is the depth
of the queue. The 4 extra slots are reached by four beats in a row, each with a
NOP DW where its first TLP would start and four minimum-size TLPs after it. A
fifth such beat would need a 20th start.

A backlog shrinks by one beat in every cycle that brings no beat. Only accepted
flits enter the queue. IDLE and NOP flits, and flits that fail or are dropped,
are never committed, so each of them gives two such cycles. A PAYLOAD flit that
carries only NOP DWs or the continuation of a TLP enters the queue and takes
one slot per beat, so it neither adds to a backlog nor drains it. The MAC
delivers no more than the link rate, which is slower than the beat rate by a
factor of 1.05, so every 21 consecutive cycles hold at least one cycle without
a beat (specification, Beats and bytes). A backlog of b beats is therefore
gone within 21b cycles of its last extra slot, 84 cycles for the largest
backlog of 4 beats, and the header grants resume.

The testbench partner can send flits back to back without these cycles,
faster than the link rate. It fills with flits that carry no TLP start in run seqwrap,
where the header credits stay held for 2,069 of its 2,265 cycles and 24 TLPs
are issued. In the ten testbench runs the backlog reaches 3 beats at most, and
the overflow assertion of the queue never fires.

Write skid and commit wait
==========================

Reads of a group take priority, so writes to it wait while it is read. The
skid is sized by two facts.

* Each class has one read pointer and one write pointer, and each line read or
  written flips the parity of its pointer. Region sizes are even, so this holds
  across a wrap, and a discard pop reads its lines like any other pop. With
  three classes, the reads of group g minus the reads of the other group in any
  window of cycles are at most 3, and the same holds for writes.
* A bank takes at most one segment per slot. A slot writes two lines only at
  the end of a TLP whose first slot wrote none, so n slots write at most n + 1
  lines.

In a window of n cycles, group g therefore receives at most (n + 4)/2 writes
and is free of reads for at least (n - 3)/2 cycles, so at most 3 lines of one
group wait. Enumerating the reachable states of the six pointer parities and
the two waiting queues gives at most 4 waiting lines in all and a longest wait
of 6 cycles. The sequence below reaches 4.

=====  ====================  ========================================  =================
Cycle  Read                  Lines completed                            Waiting after
=====  ====================  ========================================  =================
1      P line, group 0       P line, group 0                            1 (group 0)
2      NP line, group 0      NP line, group 0                           2 (group 0)
3      Cpl line, group 0     Cpl line, group 0                          3 (group 0)
4      P line, group 1       end of a P TLP, lines in groups 1 and 0    3 (group 0),
                                                                        1 (group 1)
=====  ====================  ========================================  =================

The skid holds 4 lines (planned). The commit latency must cover the
realigner's stages, the 6-cycle wait and the write edge, so that a pop never
reads a line before it is written (planned).

Stored header formats
=====================

A stored header keeps the base header (3 or 4 DW, with DW3 = 0 for 3 DW),
OHC-A and OHC-B, which is 4 + 1 + 1 = 6 DW, or 192 bits. The formats are shown
below.

=======================================  ====  =====  =====  ======
TLP                                      Base  OHC-A  OHC-B  Stored
=======================================  ====  =====  =====  ======
MRd32, MWr32, 32-bit atomics             3     0-1    0-1    6 DW
MRd64, MWr64, 64-bit atomics             4     0-1    0-1    6 DW
Msg, MsgD                                4     0-1    0-1    6 DW
Cpl, CplD                                3     0-1    0-1    6 DW
=======================================  ====  =====  =====  ======

The largest received header is 4 + 3 + 4 = 11 DW, with OHC-C and 4 DW of OHC-E.
Those two are counted for flow control and then dropped, so every format fits
the 192-bit word.

Ordered pointer wrap
====================

Let S be an entry's true posted stamp and C the true posted issued count as the
bank sees it. Both are 10 bits wide in hardware, and the compare uses
((C - S) mod 1024) < 512.

A blocked entry (C < S) has S - C posted TLPs stored ahead of it and not yet
issued. Each of these holds a posted header slot from its split to its pop, so
there are at most 4 x 48 = 192, plus at most three posted TLPs that the top has
counted and the bank has not yet seen (the broadcast count is taken before the
decision of its own edge). The compare then gives at least 1024 - 195, which is
512 or more, so the entry stays blocked.

An entry is ordered once C >= S. When it commits, C <= S, because a posted TLP
stored after it commits no earlier and so cannot have issued. The pointer then
reaches it within the entries ahead of it in its class (at most 47) plus the
bank's pipeline, during which C grows by at most one per cycle. So C - S is
below 512 when the entry is compared, and the mark then holds however far C
runs on. The window of 512 thus separates the two cases with wide margin on
both sides.

The same bounds make the top's own compare of a head safe, and they make the
match of a head's ``class_seq`` with its class's issued count unique, because
the queued TLPs of a class span at most 192 numbers.

Issue pipeline
==============

The head and pop buses of the outer banks run about 450 um along the north
band to the issue decision in the centre. A buffered wire of that length
takes roughly 300 ps at SS, and the head outputs of a bank leave about 200 ps
after its clock edge, so a cycle of 930 ps (952 ps less the setup
uncertainty) holds one such crossing with a compare, but not a crossing and
the decision. The issue unit therefore has three register stages, each with
at most one crossing, as the table below lists.

==================  ============================  ====================================
Stage               Registers                     Crossing in the cycle before it
==================  ============================  ====================================
Summary             compares per entry, by banks  head bus, or count copies
Next TLP            two records per class         summary to centre
Decision            pop, issue record, counts     none
==================  ============================  ====================================

A pop registered at edge t shows in the bank summary at t+3, in the top's
summary at t+4 and in the next-TLP records at t+5. The successor of a popped
head is eligible at once, and the entry after it from t+5, within the 7
cycles allowed.

The count copies are loaded from the count registers, so they leave out the
decision of the edge at which they load, and the summary compares are one
more edge old when the records are formed. The records therefore need the
count plus the classes issued at the last two edges, plus k for the decision
in progress, which is 0 to 3. A popped entry whose pop is still in flight has
a number 1 to 5 below the count of its class, so with offsets of at most 3 it
can never match again, and matching by number picks the right entry without
a count of pops in flight.

One start per cycle holds because a bank and class needs a refresh only for
its third pop in flight. Stored TLPs go round the four banks, so a stream of
one class pops each bank every fourth start and its pops n and n+2 are eight
starts apart, more than the 5 cycles of the refresh. Only a class whose TLPs
all sit in one bank while the other classes wait is held to 2 starts in 6
cycles.

After placement at SS (estimated wires, ideal clock) the worst path of the
issue unit has 55 ps of slack. It runs from the fabric credit counters
through the decision to a pop class register placed towards a bank. The
decision itself has 107 ps, the next-TLP records 158 ps and the summary
compares 58 ps.

Wire estimate at placement
==========================

Placement and the clock tree stage repair timing on wires estimated from
each net's Steiner tree at the kit's mean signal wire (32.3 mohm and
0.173 fF per um). The global routes take longer ways round blockages and
congestion, and change layers through vias. On the bank's global route of
run r4, 566 sampled signal nets carried 1.53 times the estimated wire
capacitance in sum (median 1.37), and 1.44 to 1.58 times in each range of
net size from 0.2 to 100 fF. Setup there fell from +16 ps after the clock
tree to -285 ps on the global routes, and repair on the routes left -132 ps
(TNS -45.1 ns).

The partitions therefore estimate with the mean wire scaled by 1.5 in
resistance and capacitance, in placement and in the clock tree stage. The
bank's global route of run r5 then read -226 ps before and -73 ps after its
repair (TNS -0.59 ns), at 0.5% more cell area. The top keeps the kit's mean
wire, whose nets run mostly along open channels.

Bump pitch and IR split
=======================

The rail is 0.63 V at SS, so the 2.5% limit is 15.8 mV, of which the top grid
takes 1.7% (10.7 mV) and a partition 0.8% (5.0 mV). The power estimate is
0.31 W (planned): the macros take 4 x (8 x 3.0 + 3 x 1.5) = 114 mW, the flit
check's CRC and FEC trees about 90 mW, and the rest is bank, top and clock
logic. This is 0.49 A, or 2.6 A/mm\ :sup:`2` over the die.

The VDD bumps sit on a 40 um square grid from (20, 20) um and the VSS bumps
on the same grid offset by (25, 20) um, each on the nearest M9 strap of its
rail, so that same-rail bumps stand 40 um apart. The die holds 168 VDD and
135 VSS bumps, and each VDD bump feeds about 2.9 mA (planned). A bump's pad
is taken as 16 um wide: the strap under it takes current over that length,
so the sign-off configuration gives a source point every 2 um along it.

The top grid's drop between bumps grows with the area each bump feeds, so with
the square of the pitch. The estimate recorded with finding R25 of the design
review gave 1.3% to 2.7% at 50 um. At 40 um the area per bump is 0.64 of
that, which gives 0.8% to 1.7%, inside the top's share. The same estimate put
a partition's own drop at 0.2% to 0.9%, so the partition grid must keep to the
denser end of its M5 and M6 straps to stay inside 0.8% (planned). Static IR
analysis at every level with the bump sources checks both shares.

Spare cells
===========

Cluster
-------

Spares are placed as clusters of one cell of each type in one row, with a
tie-low cell that holds every gate input and the flop's D. The types cover
respin change 2 (sticky flag): a scan flop for the flag, and AND, OR, NAND,
NOR, an inverter and AO22 as the mux. The cluster is listed below.

=====  ===================  =====  ==============
Type   Cell                 Sites  Area (um²)
=====  ===================  =====  ==============
inv    INVx1                3      0.044
nand2  NAND2x1              6      0.087
nor2   NOR2x1               6      0.087
and2   AND2x2               6      0.087
tie    TIELOx1              3      0.044
flop   SDFHx1               25     0.365
or2    OR2x2                6      0.087
ao22   AO22x1               9      0.131
Total                       64     0.933
=====  ===================  =====  ==============

The flop is SDFHx1 of RVT, the flow's scan flop. Its CLK is on the ungated
``clk`` net, so it lands on an existing leaf when the tree is built, and its
SE on ``scan_en``. Scan stitching takes it into the chain of its stripe by
location. Gates, tie cells and tie nets are dont_touch. The flop is not,
because a dont_touch sink stops the tree builder. Gate outputs stay open.
Signal routing starts at M2, so every tie connection climbs through V1 and
a respin can cut it and reconnect the input without touching M1 or the base
layers.

Grid and pitch
--------------

Clusters are created after the first global placement, in free row space
between the taps, and are then fixed, so the rest of the design legalizes
around them and the spare map holds for every later stage. A level with
cell area A at that point gets

    N = s A / ((1 - s) a),  s = 2.75%, a = 0.933 um²

clusters. Repair, the clock tree and hold buffers add area afterwards, so s
is set above the middle of the 2 to 3% target. Cell area counts standard
cells only, without macros, partitions, taps and fill.

The cluster centres sit at the middles of an even grid of cells over the
core. Grid points more than half a pitch from every row (over a macro or a
partition) are dropped. Of the grids with cells between 2:3 and 3:2, the one
whose count of kept points is nearest N is taken. On an even grid a site is
at most half a cell diagonal, p/√2 for pitch p, from the nearest point. The
cluster reaches 1.73 um to either side of its point, and legalizing into a
free run may shift it by about 2 um more, so

    p/√2 + 1.73 + 2 ≤ 25 um,  p ≤ 30 um,

and the pitch is capped at 28 um. In the partitions the share binds and the
pitch is a third of that. At the top, with 2,300 um² of own cells spread
along the north band and above the flit check, the cap binds. The outcome on
the placed levels is given below (check of the placed database).

==========  ==========  ======  =======  ==============  ========  =========  ======  ========
Level       Cells (1)   Wanted  Grid     Pitch (um)      Clusters  Share (1)  Share   Reach
                                                                              placed  (2)
==========  ==========  ======  =======  ==============  ========  =========  ======  ========
Bank        10,102 um²  306.1   22 x 19  8.57 x 10.60    306       2.75%      2.53%   19.2 um
Flit check  16,802 um²  509.2   34 x 15  8.87 x 5.98     510       2.75%      2.54%   6.7 um
Top         2,327 um²   70.5    40 x 8   27.97 x 27.88   88        3.41%      2.33%   20.8 um
==========  ==========  ======  =======  ==============  ========  =========  ======  ========

(1) At insertion, after the first global placement.

(2) Largest distance from a row site to the nearest spare, over all types.

The distance is taken from a row site's centre to the centre of the nearest
spare of each type. In the bank the largest lies in the 2.6 um column between
the header regfiles. At the top the share falls from
3.41% to 2.33% during placement as the tie cells of the partition inputs and
the repair buffers are added, and it keeps falling while the top's timing is
repaired. It reaches 2% once the top's own cells grow by a further 16%.

Spare map
---------

``make spare-map`` writes the spare map (``spare_map.csv`` in this folder)
from the placed DEF of each level: instance, type, cell, lower-left corner
and orientation in the level's own coordinates. The four banks share one
map. ``u_bank0`` and ``u_bank1`` are mirrored (MY) in the top, so their
spares' x positions are mirrored about the bank's width there. The check
``make check-spares-LEVEL`` measures the share, the largest distance per type
and the ties of every spare on the placed database.

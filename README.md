# RXTL

RXTL is the receive data-link and transaction layer of one PCIe 6.0 x16 root
port in flit mode, for a server I/O die in ASAP7 at 1.05 GHz. It takes
256-byte flits from the MAC as two 1,024-bit beats, corrects them with the
three-way interleaved FEC, checks the CRC-64, applies the flit-mode sequence
rules and raises Ack or Nak to the transmit layer, splits the TLPs into four
queue banks and issues them to the I/O fabric under PCIe ordering rules and
fabric credits. Freed buffer space returns to the transmit layer as
flow-control credits, and a 32-bit AHB-Lite slave on the fabric clock holds
control, status and counters.

The design has three levels: the top `rxtl`, the flit check partition
`flit_check` (placed once) and the queue bank partition `queue_bank` (placed
four times, 8 x `fakeram7_64x256` and 3 x `fakeregfile_128x64` each).

![Placed top level](doc/images/rxtl_placed.png)

The picture shows the placed top level (banks 0 and 1 west, the flit check
below the top logic in the centre, banks 2 and 3 east, the top band along the
north edge). It is drawn by `make picture LEVEL=rxtl` and scaled to 1,200
pixels with ImageMagick (`convert -resize 1200x`), from the placement run of
commit ef6303f. The routed partitions are in
[doc/images/queue_bank_routed.png](doc/images/queue_bank_routed.png) (run r2)
and [doc/images/flit_check_routed.png](doc/images/flit_check_routed.png)
(run r2), drawn by flow/picture.tcl from their final DEF.

## Status

The design is **not signed off**. The RTL is frozen at commit b03f2b1 (see
the specification, section Design). Both partitions reach GDS and their
hand-off views. After the check tree was summed by slices, the `mac_` pins
spread over the flit check's south edge and the bank given one logic column
per macro pin edge, global-route congestion fell from 247,351 to 79,087
gcell edges in the flit check and from 86,460 to 17,895 in the bank. The
bank routes with 12 router markers, the flit check with 1,704, almost all in
the cluster of its walk tables. Sign-off on the bank passes LVS, DRC,
crossings, equivalence, clocks and SDC, and still misses setup at its input
ports and a few slews; the flit check's sign-off ran on the reworked partition
for parasitics, slack and electrical (setup -152 ps in the walk tables). The top reaches GDS router-clean (run t1), but with the partitions of an earlier commit, and its sign-off ran only in part. All
ten testbench runs pass, with 100% line and branch coverage; mutants are
caught at the top and the bank, and the flit check catches 25 of 30 against
26 needed. Every miss stands in `signoff/pending` with its figure, and
`runs/` records the runs.

CI (`make -j4 -Otarget ci`) runs the function checks with coverage and the
mutants, the flow at full size through detailed route at the partitions and
through placement at the top, the early sign-off check, supplies and
macros, the floorplan, spare, overflow, route and netlist checks (the
equivalence proof on the last netlist of the flow) and every bad case.
`make signoff` builds the partitions to GDS and their views and runs the
full sign-off and every own check. A clean CI run of commit d6482f9 with an
empty HOME took 93 minutes and stopped on the routed-netlist rule (fixed in
34a7066) and on two misses of the top now listed (a scan_en path deeper than
the floorplan check traces, and an inconclusive proof of the placed top);
the floorplan, netlist and bad-case stages were then run again on that build
with the fixes and passed, and the top's early check passed. The flow
scripts of the top (39c8836) were checked on the bank's clock tree, global
route and detailed route, not in a whole CI run.

## Targets and measured results

Timing after placement is at SS with 5% OCV and uncertainty, scan flops and
clock gates, on ideal clocks; routed timing is from the flow's own
extraction unless it says sign-off. Run names refer to
[runs/index.rst](runs/index.rst).

| Target (specification) | Level | Measured | Run and commit | Status |
|---|---|---|---|---|
| Core clock 1.05 GHz at SS | flit_check | routed: sign-off setup -152 ps (walk tables, 863 endpoints), output setup -147 ps on beat_e_data, hold -13 ps at FF on 429 scan inputs; electrical passes | r3, d34fd0c and a6c0373 | open |
| | queue_bank | routed: setup +100.8 ps in the flow; sign-off -130 ps setup at input ports (57 endpoints), hold -1.6 ps on 7 scan inputs at FF | r3, d34fd0c | open |
| | rxtl | placed +70.9 ps, TNS 0; routed with older partitions: setup -189.9 ps at SS (65 of 81 misses at partition inputs), hold -17.0 ps at FF in the flow; sign-off -1.343 ns on a scan input path in func mode | p3; t1 (partitions of 14c2749, scripts of 39c8836) | open |
| Routing on M2 to M6, DRC clean | flit_check | 79,087 congested gcell edges at global route, 1,704 router DRC violations, 0 unrouted nets | r3 | open |
| | queue_bank | 17,895 congested gcell edges, 12 router DRC violations (sign-off: 13 markers), sign-off DRC and LVS pass | r2, r3 | open |
| | rxtl | 162 congested gcell edges, router clean (no DRC violation, unrouted net or wiring fault); sign-off routing, LVS and DRC not run | t1 | open |
| Cells (estimate 65,000 / 50,000 / 30,000) | flit_check | 95,153 synthesized, 122,272 laid out | b03f2b1, r3 | estimate corrected, see the specification |
| | queue_bank | 49,077 synthesized, 84,155 routed (taps left out, spares included) | b03f2b1, r3 | |
| | rxtl | 16,415 own synthesized | p3 | |
| Starting utilization 60% flit check, 62% banks | flit_check | 60.3% at the start, 75% routed | b03f2b1, r2 | met |
| | queue_bank | 62.0% at the start, 71% routed | b03f2b1, r3 | met |
| Outline 5:1, channels at most 12 um | rxtl | die 1,120.8 x 224.1 um (0.251 mm2), partitions 306.0 x 91.8 and 192.9 x 203.6 um, channels 9.9 to 10.3 um | ef6303f, outline unchanged at b03f2b1 | met |
| SLVT at most 32% of cells | all | flit check 0.9% of 122,272 laid-out cells, bank 1.3% at synthesis, top 1.8% at synthesis | r3, b03f2b1, p3 | met |
| Spares 2 to 3% of cell area, 25 um reach | partitions | placed: flit check 2.48%, bank 2.45%; reach at most 6.5 and 8.0 um of every site | r3 | met at placement |
| Scan chains 32 / 12 per bank / 8 + 1 | all | 89 chains; 32 x 713-714 flops in the flit check | r3 | met |
| Ack/Nak within 8 cycles of beat 0 | flit_check + rxtl | 6 cycles | bench | met in the bench |
| Pop to next header eligible within 7 cycles | rxtl | 5 cycles | 0d18614, issue model | met |
| Testbench runs | rxtl | 10 of 10 pass | aa7860c | met |
| Input 128 and output 128 bytes per cycle | rxtl | in 128.00 over the beat cycles (122.13 over all cycles at the link rate); out 128.00 on the 256/512 mix and on 128-byte posted writes | aa7860c | met in the bench |
| Coverage 90% lines and branches | all | 100% lines and branches at every level | aa7860c | met, in CI |
| Mutants 26 of 30, control 14 of 20 | all | rxtl 26/30 and 20/20, bank 26/30 and 18/20, flit check 25/30 and 20/20 | aa7860c | open at the flit check |
| Netlist equal to the RTL | partitions | sign-off's equivalence passed on the routed bank; CI proves the routed netlists | r2, CI | met at the bank |
| No control output unknown after reset | all | passes at every level | 1410e15 | met |
| Static IR drop 2.5% per rail (0.8% a partition) | all | partitions' own drop passed under run t1's views; top VSS passed, VDD not judged (a bump point on no VDD wire); summed drop not formed | t1 | open |
| Flat timing across the levels | all | func SS setup -1,493.5 ps, hold -55.6 ps at FF inside the flit check; shift SS passes | t1 | open |
| Metal-only respin | all | hooks in the RTL (kept AO21 and tie cells, spare status bit) | | open |

## Building and testing

The tools the project needs are the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD and OpenSTA, KLayout (GDS merge), Verilator, Yosys, rumur and
Python 3.

    make                 # synthesis and placement of every level, from committed files
    make gds handoff LEVEL=queue_bank   # a partition to GDS and its hand-off views
    make signoff         # every level rebuilt, the sign-off command and the own checks
    make model           # the two Murphi protocol models (outside CI)
    make check-floorplan LEVEL=rxtl
    make -j4 -Otarget ci # the test command: what .ci/run calls

`build/` is a link to a folder under /var/cache, made by hand and never
committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers
- [doc/derivations.rst](doc/derivations.rst): sizes and margins
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/integration.rst](doc/integration.rst): integration notes
- [model/murphi/README.rst](model/murphi/README.rst): protocol models
- [runs/](runs/): run records

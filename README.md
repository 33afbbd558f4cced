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

![Routed top level](doc/images/rxtl_routed.png)

The picture shows the routed top level of run t5 (banks 0 and 1 west, the
flit check below the top logic in the centre, with the rows of the `mac_`
buffers under it, banks 2 and 3 east, the top band along the north edge),
drawn by flow/picture.tcl from its final DEF
(`PICTURE_DEF=build/rxtl/6_final.def make picture LEVEL=rxtl`) and scaled
to 1,200 pixels with ImageMagick (`convert -resize 1200x`), at commit
56b80fd. The routed partitions that it holds are in
[doc/images/queue_bank_routed.png](doc/images/queue_bank_routed.png) and
[doc/images/flit_check_routed.png](doc/images/flit_check_routed.png) (run
r7), drawn the same way.

## Status

The design is **not signed off**. The RTL is frozen at commit b03f2b1 (see
the specification, section Design). Every level reaches GDS at the frozen
RTL. The sign-off command has run in full on the flit check and the bank of
run r7, and in parts on the top of run t5, which holds both (see the record
of runs r7 and t5).

The flit check of run r7 passes setup at every corner (+38.2 ps at SS),
electrical, clocks, power and IR, and misses hold by 9.8 ps at FF on 98 scan
inputs, routing (7,307 markers and 1,090 shorts), DRC (405 markers) and LVS
(453 shorts) in its most crowded region, and mutants (25 of 30, where three
survivors change terms that no input can set). A cap on the placement's
density target took its overflow at global route from 77,886 to 52,758
tracks, but half of its die still asks for more east-west wire than the
router fills. The bank of run r7 passes everything but 16 slews at SS and 2
at TT (worst 0.424 ns against 0.32 ns). The partitions' abstracts now give
their supply straps in 10 um pieces, so that the top's IR analysis loads
them as their cells do: on the layout of run t4 the top's drop then reads
0.39% on VDD and 0.44% on VSS against its 1.7%, where whole straps had read
4.60%. Flat timing of run t5 meets setup (+3.8 ps at SS) and every boundary
path, and misses hold by 5.0 ps at FF on a scan path inside the flit check.
On the top of run t5 the sign-off command has passed lock, size,
structure, equivalence, design, gate simulation, RTL, placement, crossings,
power, IR (VDD 0.45% and VSS 0.43%), LVS, routing, electrical, clocks, SDC,
constraints, exceptions, grid, macros, parasitics and corners, and the drop
summed over the levels is 0.74% on VDD and 0.68% on VSS against 2.5%. It
misses setup by 0.25 ps at SS on one `mac_` input into the flit check,
behind the hold cells on that input, and levels, since no partition has
passed a whole run. Its DRC was not run, nor were its bench, coverage and
mutants checks, which passed on the same RTL in run t4. All ten testbench runs pass with 100%
line and branch coverage. Every miss stands in `signoff/pending` with its
figure, and `runs/` records the runs.

CI (`make -j4 -Otarget ci`) runs the function checks with coverage and the
mutants, the flow at full size through detailed route at every level, the
early sign-off check, supplies and macros, the floorplan, spare, overflow,
route and netlist checks (the equivalence proof on the last netlist of the
flow) and every bad case. `make signoff` builds every level to GDS and its
hand-off views, then runs the full sign-off and every own check. Layout
stages are redone when the content of their scripts and settings changes,
never on a date alone (see [tools/README.rst](tools/README.rst)). A CI run
of commit 8eb0a6e from a clean clone with an empty HOME passed in 163
minutes; its figures stand in `signoff/pending`.

## Targets and measured results

Timing after placement is at SS with 5% OCV and uncertainty, scan flops and
clock gates, on ideal clocks; routed timing is from the flow's own
extraction unless it says sign-off. Run names refer to
[runs/index.rst](runs/index.rst).

| Target (specification) | Level | Measured | Run and commit | Status |
|---|---|---|---|---|
| Core clock 1.05 GHz at SS | flit_check | sign-off: setup +38.2 ps at SS, met at every corner; hold -9.8 ps at FF (98 endpoints, scan inputs), -2.8 ps at SS (2) | r7 (56b80fd) | open |
| | queue_bank | sign-off: setup +12.3 ps and hold +8.0 ps, met at every corner in both modes | r7 (56b80fd) | met |
| | rxtl | flow: setup +2.9 ps at SS, hold +24.5 ps at SS and +8.2 ps at FF; sign-off: setup -0.25 ps at SS on mac_data[208] into the flit check (1 of 16,388 endpoints), met at every other corner and mode; hold met | t5 (56b80fd) | open |
| Routing on M2 to M6, DRC clean | flit_check | overflow 52,758 tracks on 40,855 gcell edges, 5,869 router violations; sign-off: 7,307 markers and 1,090 shorts, 405 DRC markers, 453 LVS shorts, in one crowded region; no open net | r7 | open |
| | queue_bank | overflow 20,703 tracks on 17,371 edges, router clean after the ECO stage; sign-off DRC, LVS and routing pass | r7 | met |
| | rxtl | overflow 224 tracks, router clean; sign-off LVS and routing of t5 pass; DRC of the top since t2 not finished | t5, t4 | open |
| Cells (estimate 65,000 / 50,000 / 30,000) | flit_check | 95,042 synthesized, 145,971 laid out | b03f2b1, r7 | estimate corrected, see the specification |
| | queue_bank | 49,066 synthesized, 92,837 laid out | b03f2b1, r7 | |
| | rxtl | 16,446 own synthesized, 35,903 laid out | t5 | |
| Starting utilization 60% flit check, 62% banks | flit_check | 60.3% at the start, 75% routed | b03f2b1, r7 | met |
| | queue_bank | 62.0% at the start, 71% routed | b03f2b1, r7 | met |
| Outline 5:1, channels at most 12 um | rxtl | die 1,120.8 x 224.1 um (0.251 mm2), partitions 306.0 x 91.8 and 192.9 x 203.6 um, channels 9.9 to 10.3 um | ef6303f, outline unchanged at b03f2b1 | met |
| SLVT at most 32% of cells | all | flit check 19.3% of 145,971, bank 19.6% of 92,837, top 11.2% of 35,903 laid-out cells | r7, t5 | met |
| Spares 2 to 3% of cell area, 25 um reach | partitions | placed: flit check 2.42%, bank 2.42%; reach at most 6.5 and 8.0 um of every site | r7 | met at placement |
| Scan chains 32 / 12 per bank / 8 + 1 | all | 89 chains; 32 x 713-714 flops in the flit check | r3 | met |
| Ack/Nak within 8 cycles of beat 0 | flit_check + rxtl | 6 cycles | bench | met in the bench |
| Pop to next header eligible within 7 cycles | rxtl | 5 cycles | 0d18614, issue model | met |
| Testbench runs | rxtl | 10 of 10 pass | aa7860c | met |
| Input 128 and output 128 bytes per cycle | rxtl | in 128.00 over the beat cycles (122.13 over all cycles at the link rate); out 128.00 on the 256/512 mix and on 128-byte posted writes | aa7860c | met in the bench |
| Coverage 90% lines and branches | all | 100% lines and branches at every level | aa7860c | met, in CI |
| Mutants 26 of 30, control 14 of 20 | all | sign-off passes at the top (t4) and the bank (r7); flit check 25 of 30 and 20 of 20, three survivors that no input can reach | t4, r7 | open at the flit check |
| Netlist equal to the RTL | all | sign-off's equivalence and RTL checks pass at every level; the equivalence proof of the routed top (run t4) is conclusive now and proves it equal | t5, r7, 8b015e1 | met |
| No control output unknown after reset | all | passes at every level | 1410e15 | met |
| Static IR drop 2.5% per rail (0.8% a partition, 1.7% the top) | all | bank 0.29% and flit check 0.17% (their sign-off); top VDD 0.45% and VSS 0.43% (t5 sign-off); summed over the levels 0.74% (VDD) and 0.68% (VSS) | r7, t5 | met |
| Flat timing across the levels | all | func SS setup +3.8 ps and hold +5.7 ps, every boundary path met (hold +3.2 ps at FF); hold -5.0 ps at FF (func) on a scan path inside the flit check; shift met at SS and FF | t5 | open |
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

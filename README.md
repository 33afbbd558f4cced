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
commit ef6303f. The routed partitions of run r1 are in
[doc/images/queue_bank_routed.png](doc/images/queue_bank_routed.png) and
[doc/images/flit_check_routed.png](doc/images/flit_check_routed.png), drawn
by flow/picture.tcl from their final DEF.

## Status

The design is **not signed off**. Both partitions have been taken through
clock tree, routing, fill and GDS once (run r1), but neither routes clean:
their global routes ask for 96% (flit check) and 76% (bank) of the M2 to M6
capacity, so the router leaves shorts and spacing errors, and sign-off fails
on LVS, routing, DRC and some timing items at both. The top places with
positive slack but is not yet taken past placement. Three testbench runs fail
on a beat queue overflow that dense packing exposes. Every miss stands in
`signoff/pending` with its figure, and `runs/` records the runs.

CI (`make -j4 -Otarget ci`) runs the function checks, the flow at full size
through global route at the partitions and through placement at the top,
the early sign-off check, supplies and macros, the floorplan, spare,
overflow and netlist checks and every bad case. Detailed routing is left out
of CI while the partitions overflow at global route, because a bounded
route on an overflowing global route only repeats known misses; `make
signoff` runs it, with GDS, the hand-off views and the full sign-off. Mutants
stay out of CI until the testbench passes again (`CI_MUTANTS=1` runs them; a
run on commit bf55ecb caught 24 of 30 against 26 needed).

## Targets and measured results

Timing after placement is at SS with 5% OCV and uncertainty, scan flops and
clock gates, on ideal clocks; routed timing is from the flow's own
extraction. Run names refer to [runs/index.rst](runs/index.rst).

| Target (specification) | Level | Measured | Run and commit | Status |
|---|---|---|---|---|
| Core clock 1.05 GHz at SS | flit_check | placed +30.0 ps; routed +115.4 ps setup, hold -60.1 ps (SS) and -39.8 ps (FF) in the flow; sign-off timing not judged (its SPEF was rejected) | r1, 1410e15 with the layout scripts of 45127d2 | open |
| | queue_bank | placed +44.8 ps; routed +80.2 ps setup in the flow; sign-off -161 ps setup at input ports, hold -1 ps on 4 scan inputs at FF | r1, as above | open |
| | rxtl | placed +70.9 ps, TNS 0 (was -846 ps) | p3, RTL 0d18614, constraints 5dd11b4 | met at placement |
| Routing on M2 to M6, DRC clean | flit_check | global route demand 96%, 200,694 router markers, 2,170 shorts | r1 | open |
| | queue_bank | global route demand 76%, 24,887 router markers, 377 shorts | r1 | open |
| Cells (estimate 65,000 / 50,000 / 30,000) | flit_check | 96,613 synthesized, 133,992 routed | 1410e15, r1 | estimate corrected, see the specification |
| | queue_bank | 49,077 synthesized, 76,325 routed | 1410e15, r1 | |
| | rxtl | 16,415 own synthesized | p3 | |
| Starting utilization 60% flit check, 62% banks | flit_check | 62.4% at the start (synthesis grew by 1,553 cells), 74% routed | CI build of 6d4a4d4, r1 | open: height to be derived again |
| | queue_bank | 61.9% at the start, 69% routed | ef6303f, r1 | met |
| Channels at most 12 um | rxtl | 9.9 to 10.3 um | ef6303f | met |
| Outline 5:1 | rxtl | 1,120.8 x 224.1 um | ef6303f | met |
| SLVT at most 32% of cells | all | flit check 2.7%, bank 1.1%, top 1.8% at synthesis | ef6303f, p3 | met |
| Spares 2 to 3% of cell area, 25 um reach | all | placed: flit check 2.54%, bank 2.53%, top 2.33%; reach 6.7, 19.2 and 20.8 um | placements of 365e8af's spare script | met at placement |
| Scan chains 32 / 12 per bank / 8 + 1 | all | 89 chains, shift passes | ef6303f | met |
| Ack/Nak within 8 cycles of beat 0 | flit_check + rxtl | 6 cycles | bench | met in the bench |
| Pop to next header eligible within 7 cycles | rxtl | 5 cycles | 0d18614, issue model | met |
| Bench runs | rxtl | 10 of 10 at bf55ecb; 7 of 10 at b188fcd (beat queue overflow with dense packing) | b188fcd | open |
| Input 128 and output 128 bytes per cycle | rxtl | in 128.00; out 128.00 on the 256/512 mix and on 128-byte posted | bf55ecb, b188fcd | met in the bench |
| Coverage 90% lines and branches | rxtl | 99.65% lines, 99.23% branches | bf55ecb | met; not in CI yet |
| Placed netlist equal to the RTL | all | proved at every level (scan held off); sign-off's equivalence passed on both routed partitions | ef6303f, r1 | met |
| No control output unknown after reset | all | passes at every level | 1410e15 | met |
| Static IR drop 2.5% per rail (0.8% a partition) | queue_bank | sign-off ir passed on the routed bank | r1 | partial; top not routed |
| Flat timing across the levels | all | not run on routed levels | | open |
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

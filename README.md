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
commit ef6303f.

## Status

The design is **not signed off**. The trial netlist is built at full size at
every level and placed on its floorplan; routing, GDS and a whole sign-off
run have not been done yet. What is open stands in `signoff/pending`, each row
with its figure.

## Targets and measured results

Figures are from the runs of 2026-12-23 on commit ef6303f (layout; the flit
check's synthesis and placement gave the same figures again at commit
29cd852) and the bench commit after 29cd852, recorded in `runs/`. Placed timing is at SS with 5%
OCV, uncertainty, scan flops and clock gates, on ideal clocks.

| Target (specification) | Level | Measured | Status |
|---|---|---|---|
| Core clock 1.05 GHz at SS, placed WNS no worse than -0.048 ns | flit_check | +6 ps | met at placement |
| | queue_bank | +55 ps | met at placement |
| | rxtl | -846 ps (issue unit) | open |
| Cells (estimate 65,000 / 50,000 / 30,000) | flit_check | 95,060 synthesized | estimate corrected, see the specification |
| | queue_bank | 48,772 synthesized | |
| | rxtl | 14,134 own | |
| Starting utilization 60% flit check, 62% banks | flit_check | 61.9% start, 67.4% placed | met |
| | queue_bank | 61.9% start, 64.2% placed | met |
| Channels at most 12 um | rxtl | 9.9 to 10.3 um | met |
| Outline 5:1 | rxtl | 1,120.8 x 224.1 um | met |
| SLVT at most 32% of cells | all | 2.7% / 1.1% / 2.3% | met at synthesis |
| Scan chains 32 / 12 per bank / 8 + 1 | all | 32 x 730, 12 x 1,490, 8 x 418 + 1 x 348 | stitched; bank chains longer than the plan's 540 |
| Ack/Nak within 8 cycles of beat 0 | flit_check + rxtl | 6 cycles (5 in the partition, 1 at the pin) | met in the bench |
| Bench runs | rxtl | 4 of 10 pass (seqwrap, tlpformat, credits, ahb) | open, see `signoff/pending` |
| Input 128 and output 128 bytes per cycle | rxtl | in 128.00; out 126.22 (256/512 mix), 128.00 (128-byte posted) | open (mix below 128) |
| Setup 22 ps, hold 8 ps, OCV 5%, port budgets | all | in the SDC; the early sign-off check passes (PARTIAL) at every level | whole timing open |
| Placed netlist equal to the RTL | all | proved at every level (scan held off) | met |
| Scan shift through every chain | all | 89 chains shift at 100 MHz | met |
| No control output unknown after reset | all | top passes; partitions leave valid-qualified fields unknown | open |
| Static IR drop 2.5% per rail | all | not measured | open (not routed) |
| Spares 2 to 3%, 25 um coverage | all | not placed | open |
| Metal-only respin | all | hooks in the RTL (kept AO21 and tie cells, spare status bit) | open |

## Building and testing

The tools the project needs are the sign-off command `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, Yosys, rumur and Python 3.

    make                 # synthesis and placement of every level, from committed files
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

====================================
Top level taken to GDS: run t1
====================================

1 What was run
==============

Run t1 took the top from placement through its clock tree, global route,
detailed route, fill and the GDS merge, with the top's clock and tie scripts
committed after it. The partitions it holds were laid out from commit
14c2749, before the reworked check tree and bank floorplan of runs r2 and
r3, and their timing views were written again with extracted wires (see
section 3). Sign-off ran three times in part; two runs were stopped by the
kernel for lack of memory, with the sign-off process at 28 GB while other
jobs ran, and the third was stopped before its end. Flat timing ran at SS
and FF in both modes.

2 Results
=========

The table below gives the flow's figures at each stage, in ps.

==========================  ===================  =============  ==============  =======
Stage                       Setup WNS / TNS SS   Hold WNS SS    Hold WNS FF     Time
==========================  ===================  =============  ==============  =======
Clock tree                  -221.8 / -13,138     +1.5           -2.6            72 s
Global route                -176.5 / -1,964      -39.0          -26.4           48 s
Route and final             -189.9 / -2,567      -9.3           -17.0           65 s
==========================  ===================  =============  ==============  =======

The router left no DRC violation, unrouted net or wiring fault. The global
route reports 162 gcell edges over their derated capacity. After extraction
the partitions' registers are clocked between -7.0 and +8.3 ps (SS) and
-0.5 and +6.8 ps (FF) from the mean of the top's registers, with the top's
mean latency at 700 ps (SS) and 417 ps (FF). 65 of the 81 setup misses at SS
are partition inputs, worst ``mac_first`` into the flit check (-190 ps),
``mac_data`` (-94 ps) and ``beat_in_desc`` into the banks (-76 ps), paths
that also miss inside the partitions. The other 16 are in the issue unit
(worst -46 ps), where hold buffers added on the global routes lie.

Sign-off passed lock, size, design, equivalence, RTL, placement, power,
grid, parasitics, corners and macros. It failed structure (9 constant
outputs such as ``txl_fc_cpld``, 26 unread inputs such as ``ahb_haddr[0]``),
crossings (``u_flit_check/status_flags`` and ``queue_full_seen`` match no
crossing), electrical (2,091 slews at SS on the shared tie nets, worst
3.73 ns on ``u_bank3/out_in_data[128]``, and 854 unbuffered ports) and slack
(func setup -1.343 ns at SS from ``scan_in[37]`` to ``u_bank0/scan_in``, 145
endpoints; output setup -1.361 ns on ``scan_out[40]``; minimum period
-0.186 ns on ``u_flit_check/clk``; hold -2.4 ps at FF on ``mac_data[171]``).
Its IR check found the VDD bump at (18.08, 220.0) um on no VDD wire. The
testbench, gate simulation and coverage items failed on the beat-queue
overflow of the RTL of that commit. Routing, LVS, DRC, mutants, clocks, SDC,
constrained, exceptions and levels did not run.

Flat timing failed at func SS (setup -1,493.5 ps on the same scan path, hold
-37.9 ps inside the flit check), func FF (hold -55.6 ps inside the flit
check, -8.2 ps across a boundary) and shift FF (hold -22.1 ps on the flit
check's spare flops); it passed shift SS. The summed IR drop could not be
formed, since the top had no finished IR report.

3 Causes and fixes
==================

The router's timer reads extracted wires only once they are written as SPEF
and read back. Until then the route and final stages, and every partition
timing view, were timed without wires. The stages and the views now read
their SPEF back. With wires, the partitions' clock latency at SS rose from
about 180 to 308 ps (bank) and from 201 to 362 ps (flit check), and the
flow's routed slack of runs r2 and r3 is to be read in that light.

The top's clock runs as a spine along the north band (a BUFx12f every
100 um) to a driver beside each partition's clock pin, and delay buffers
are added or removed ahead of the top's register trees and the partition
drivers until each partition's registers meet the mean of the top's, at the
clock tree, on the global routes and once more on the extracted routes.

The outer banks' 2,436 constant chain inputs had a tie cell each, and their
nets all came down the 1.7 um strip beside the die edge: the global route
overflowed by 223,735 tracks. They now share a tie cell in runs of 32 pins
along their edge (85 ties); the shared nets are long and break the slew
limit, so a buffer behind each tie is the next fix. The ``mac_`` nets run
straight from the top's port to the flit check's pin 2 um away and are no
longer buffered, since hold buffers had pushed them 100 um into the rows
above the flit check and cost 200 ps of setup.

4 What remains
==============

- The top has not been laid out with the partitions of runs r2 and r3.
- The scan ports are timed at the functional period in the func mode.
- The VDD bump point at (18.08, 220.0) um lies on no VDD wire.
- A whole sign-off run of the top needs the machine to itself (about 28 GB
  and an hour).

#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain trace and shift testbench
# ==============================================================================
# A chain is followed from its scan_in bit through buffers, inverters,
# lockup latches, assigns and module ports to each SI pin, and on from the
# flop's QN, until its scan_out bit.

import argparse
import json
import os
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
LOCKUP = re.compile(r"^(DLLx|DHLx)")
CLOCK_PORT = re.compile(r"^h?clk$")

SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Connectivity:
    """Loads of every net bit and assigns, one table a module."""

    def __init__(self, module):
        self.loads = {}
        self.assigns = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((inst, pin, position))
        for left, right in module.assigns:
            self.assigns.setdefault(right, []).append(left)
        self.output_bits = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for position, bit in enumerate(module.port_bits(port)):
                    self.output_bits[bit] = (port, position)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.tables = {name: Connectivity(module) for name, module in modules.items()}

    def reach(self, stack, bit):
        """Scan flop inputs and top scan outputs that a net reaches.

        stack is a tuple of (module, instance) frames from the top down.
        Returns a list of ("flop", stack, instance, parity) and
        ("port", port_bit, parity).
        """
        hits = []
        seen = set()
        pending = [(stack, bit, 0)]
        while pending:
            stack, bit, parity = pending.pop()
            module = stack[-1][0]
            key = (tuple(id(frame[1]) for frame in stack), bit)
            if key in seen or bit.startswith("1'b"):
                continue
            seen.add(key)
            table = self.tables[module.name]

            for inst, pin, position in table.loads.get(bit, []):
                master = inst.master
                if master in self.modules:
                    child = self.modules[master]
                    if child.ports.get(pin) != "input":
                        continue
                    child_bit = child.port_bits(pin)[position]
                    pending.append((stack + ((child, inst),), child_bit, parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    hits.append(("flop", stack, inst, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = inst.pins.get("Y", [])
                    if output:
                        pending.append((stack, output[0], parity ^ bool(INVERTER.match(master))))
                elif LOCKUP.match(master) and pin == "D":
                    output = inst.pins.get("Q", [])
                    if output:
                        pending.append((stack, output[0], parity))

            for left in table.assigns.get(bit, []):
                pending.append((stack, left, parity))

            if bit in table.output_bits:
                port, position = table.output_bits[bit]
                if len(stack) == 1:
                    if port == "scan_out":
                        hits.append(("port", bit, parity))
                else:
                    inst = stack[-1][1]
                    connection = inst.pins.get(port, [])
                    if position < len(connection):
                        pending.append((stack[:-1], connection[position], parity))
        return hits

    def flop_count(self):
        counts = netlist.masters(self.modules, self.top)
        return sum(number for master, number in counts.items() if FLOP.match(master))


def frame_name(stack, inst):
    names = [frame[1].name.lstrip("\\") for frame in stack[1:]]
    names.append(inst.name.lstrip("\\"))
    return "/".join(names)


def trace_chain(design, index):
    stack = ((design.top, None),)
    bit = f"scan_in[{index}]"
    flops = []
    visited = set()
    parity = 0
    inverters = 0
    while True:
        hits = design.reach(stack, bit)
        flop_hits = [hit for hit in hits if hit[0] == "flop"]
        port_hits = [hit for hit in hits if hit[0] == "port"]
        where = flops[-1] if flops else f"scan_in[{index}]"
        if len(flop_hits) + len(port_hits) == 0:
            raise ChainError(f"chain {index}: {where} reaches no scan flop and no scan_out")
        if len(flop_hits) + len(port_hits) > 1:
            targets = [frame_name(h[1], h[2]) if h[0] == "flop" else h[1] for h in hits]
            raise ChainError(f"chain {index}: {where} forks to " + ", ".join(targets[:4]))
        if port_hits:
            _, port_bit, hit_parity = port_hits[0]
            parity ^= hit_parity
            inverters += hit_parity
            if port_bit != f"scan_out[{index}]":
                raise ChainError(f"chain {index}: ends on {port_bit}")
            return {"index": index, "length": len(flops), "parity": parity,
                    "path_inversions": inverters, "first": flops[0] if flops else "",
                    "last": flops[-1] if flops else "", "flops": flops}
        _, stack, inst, hit_parity = flop_hits[0]
        name = frame_name(stack, inst)
        if name in visited:
            raise ChainError(f"chain {index}: loops back to {name}")
        visited.add(name)
        flops.append(name)
        parity ^= hit_parity ^ 1
        inverters += hit_parity
        output = inst.pins.get("QN", [])
        if not output:
            raise ChainError(f"chain {index}: {name} has no QN connection")
        bit = output[0]


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def bench_text(top, chains):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    half = SHIFT_PERIOD_NS / 2
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    lines = [
        "// Generated by scripts/scan_chains.py; do not edit",
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{parities}}};",
        "",
    ]
    clocks = [port for port, d in top.ports.items() if d == "input" and CLOCK_PORT.match(port)]
    if not clocks:
        raise ChainError(f"{top.name} has no clock port")
    for port in top.port_order:
        width = top.width(port)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{port};")
    lines += ["", "  // Design in shift mode"]
    connections = ",\n".join(f"    .{port}({port})" for port in top.port_order)
    lines.append(f"  {top.name} dut (\n{connections}\n  );")
    lines += ["", "  // Shift clocks in phase"]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines += [
        "",
        "  // Scan pattern, a hash of chain and cycle",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int unsigned hash;",
        "    hash = cycle * 32'h9E3779B1 + chain * 32'h7F4A7C15 + 32'h1234567;",
        "    hash = hash ^ (hash >> 15);",
        "    hash = hash * 32'h2C1B3C6D;",
        "    hash = hash ^ (hash >> 12);",
        "    return hash[9];",
        "  endfunction",
        "",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_miss [CHAINS];",
        "",
        "  initial begin",
        "    int failed;",
    ]
    for port in top.port_order:
        if top.ports[port] != "input" or port in clocks:
            continue
        value = "'1" if port in ("scan_en", "test_mode") else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      scan_in[chain] = pattern(chain, 0);",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      first_miss[chain] = -1;",
        "    end",
        "",
        "    // Edge k captures pattern k; after it the chain's end holds pattern k-L+1",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain] + 1) ^ PARITY[chain])) begin",
        "            mismatches[chain]++;",
        "            if (first_miss[chain] < 0) first_miss[chain] = cycle;",
        "          end",
        "        end",
        "        scan_in[chain] = pattern(chain, cycle + 1);",
        "      end",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatches[chain] == 0 && compared[chain] > 0) begin",
        '        $display("chain %0d length %0d compared %0d mismatches 0 PASS", chain, LENGTH[chain], compared[chain]);',
        "      end else begin",
        "        failed++;",
        '        $display("chain %0d length %0d compared %0d mismatches %0d first %0d FAIL", chain, LENGTH[chain],',
        "                 compared[chain], mismatches[chain], first_miss[chain]);",
        "      end",
        "    end",
        "    if (failed > 0) begin",
        '      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);',
        "    end else begin",
        '      $display("SCAN PASS %0d chains", CHAINS);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def trace(args):
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = netlist.read(args.netlists)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL scan: {error}")
        return 1
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"FAIL scan: {top.name} has no scan_in and scan_out ports")
        return 1

    design = Design(modules, top)
    count = top.width("scan_in")
    chains = []
    errors = []
    for index in range(count):
        try:
            chains.append(trace_chain(design, index))
        except ChainError as error:
            errors.append(str(error))

    flops = design.flop_count()
    chained = sum(chain["length"] for chain in chains)
    print(f"netlist  {' '.join(args.netlists)}")
    print(f"level    {top.name}")
    print(f"{'chain':>5} {'length':>7} {'inv':>4}  first flop / last flop")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['length']:>7} {chain['path_inversions']:>4}  "
              f"{chain['first']} / {chain['last']}")
    print(f"flops {flops}, on chains {chained}, chains traced {len(chains)} of {count}")
    if chained != flops and not errors:
        errors.append(f"{flops - chained} flops are on no chain")
    empty = [chain["index"] for chain in chains if chain["length"] == 0]
    if empty:
        errors.append("chains without flops: " + " ".join(map(str, empty)))

    with open(os.path.join(args.out, "chains.json"), "w", encoding="utf-8") as handle:
        json.dump({"top": top.name, "chains": chains, "errors": errors, "flops": flops}, handle)
    if errors:
        for error in errors:
            print(f"FAIL scan trace: {error}")
        return 1
    with open(os.path.join(args.out, "scan_shift_bench.sv"), "w", encoding="utf-8") as handle:
        handle.write(bench_text(top, chains))
    print(f"shift testbench {os.path.join(args.out, 'scan_shift_bench.sv')}")
    return 0


def judge(args):
    try:
        with open(os.path.join(args.dir, "chains.json"), encoding="utf-8") as handle:
            traced = json.load(handle)
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            log = handle.read()
    except OSError as error:
        print(f"FAIL scan: {error}")
        return 1
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+).*?(PASS|FAIL)$",
                             log, flags=re.MULTILINE):
        results[int(match.group(1))] = match.groups()
    failed = []
    for chain in traced["chains"]:
        result = results.get(chain["index"])
        if result is None:
            failed.append(f"chain {chain['index']}: no result in the log")
        elif result[4] != "PASS" or int(result[1]) != chain["length"]:
            failed.append(f"chain {chain['index']}: length {result[1]}, "
                          f"{result[3]} of {result[2]} shifted bits wrong")
    summary = re.search(r"SCAN (PASS|FAIL)[^\n]*", log)
    if summary is None:
        failed.append("the shift run gave no verdict")
    elif summary.group(1) != "PASS":
        failed.append(summary.group(0))
    lengths = [chain["length"] for chain in traced["chains"]]
    figure = (f"{len(lengths)} chains, {sum(lengths)} flops, "
              f"length {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    if failed:
        for line in failed:
            print(f"FAIL scan shift: {line}")
        print(f"FAIL scan {traced['top']}: {len(failed)} problems, {figure}")
        return 1
    print(f"PASS scan {traced['top']}: {figure}, every chain shifts at 100 MHz")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlists", nargs="+")
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--top")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("dir")
    judge_parser.add_argument("log")
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else judge(args)


if __name__ == "__main__":
    sys.exit(main())

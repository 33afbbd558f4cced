#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : SLVT share of a level's standard cells
# ==============================================================================
# Only the level's own standard cells count: macros and partitions are left
# out, and so are fill, tap and decap cells.

import argparse
import re
import sys

import netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    try:
        modules = netlist.read([args.netlist])
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL slvt: {error}")
        return 1

    count = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = 0
    other = 0
    for master, number in netlist.masters(modules, top).items():
        if netlist.PHYSICAL_CELL.match(master):
            physical += number
            continue
        match = STANDARD_CELL.search(master)
        if match:
            count[FLAVOR[match.group(1)]] += number
        else:
            other += number

    cells = sum(count.values())
    if cells == 0:
        print(f"FAIL slvt: no standard cells in {args.netlist}")
        return 1
    share = 100.0 * count["SLVT"] / cells

    print(f"netlist  {args.netlist}")
    print(f"level    {top.name}")
    for name, number in count.items():
        print(f"{name:<8} {number:>8}")
    print(f"{'cells':<8} {cells:>8}")
    print(f"{'skipped':<8} {physical:>8}  fill, tap and decap")
    print(f"{'other':<8} {other:>8}  macros and partitions")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt {top.name}: {share:.1f}% of {cells} cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

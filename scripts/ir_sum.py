#!/usr/bin/env python3
# ==============================================================================
# ir_sum.py : static IR drop summed over the levels
# ==============================================================================
# The drops come from the ir check of each level's own sign-off report. A
# partition's worst drop is added to the top's on the same rail, since the
# partition's grid hangs from the top's.

import argparse
import json
import pathlib
import re
import sys
import tomllib

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
DROP_TEXT = re.compile(
    rf"^(?P<share>{NUMBER}) % \(at most (?P<limit>{NUMBER})\), (?P<millivolts>{NUMBER}) mV at (?P<where>.+)$")


class CannotRun(Exception):
    pass


def level_report(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{level}: {error}")
    if report.get("name") != level:
        raise CannotRun(f"{path} is the report of {report.get('name')!r}, not of {level}")
    if "ir" not in report.get("checks", {}):
        raise CannotRun(f"{path} has no ir check; run sign-off of {level} with its ir check")
    return report["checks"]["ir"]


def level_share(level, limits_dir):
    path = pathlib.Path(limits_dir) / f"{level}.limits.toml"
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"no ir_drop_pct under [limits] in {path} ({error})")


# Each rail is one item drop/NET; its text gives the drop and the bar it was
# held to.
def level_drops(level, check, share):
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        text = item.get("text", "")
        if item.get("status") not in ("pass", "fail"):
            raise CannotRun(f"{level} {rail}: the ir check did not run ({text})")
        match = DROP_TEXT.match(text)
        if not match:
            raise CannotRun(f"{level} {rail}: cannot read {text!r}")
        if abs(float(match["limit"]) - share) > 1e-9:
            raise CannotRun(f"{level} {rail}: judged against {match['limit']}%, while its share is {share}%")
        drops[rail] = {
            "share": float(match["share"]),
            "millivolts": float(match["millivolts"]),
            "status": item["status"],
        }
    if not drops:
        raise CannotRun(f"{level}: the ir check holds no drop item")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top and its partitions, per rail")
    parser.add_argument("--top", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--partition", action="append", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--limit", type=float, required=True, help="the specification's drop per rail, in %")
    parser.add_argument("--limits-dir", default="signoff")
    args = parser.parse_args()

    levels = {}
    try:
        for entry in [args.top] + args.partition:
            level, separator, path = entry.partition("=")
            if not separator or not level or not path:
                raise CannotRun(f"{entry!r} is not LEVEL=REPORT")
            share = level_share(level, args.limits_dir)
            levels[level] = (share, level_drops(level, level_report(level, path), share))
    except CannotRun as error:
        print(f"FAIL ir_sum: cannot run, {error}")
        return 1

    top = args.top.partition("=")[0]
    rails = sorted(levels[top][1])
    failures = []

    # Each level against its share, as its own sign-off judged it
    print(f"{'level':<12} {'rail':<6} {'drop %':>8} {'share %':>8} {'mV':>8}  sign-off")
    for level, (share, drops) in levels.items():
        if sorted(drops) != rails:
            print(f"FAIL ir_sum: cannot run, {level} has rails {sorted(drops)} and {top} has {rails}")
            return 1
        for rail in rails:
            drop = drops[rail]
            print(f"{level:<12} {rail:<6} {drop['share']:>8.3f} {share:>8.2f} {drop['millivolts']:>8.3g}  {drop['status']}")
            if drop["status"] != "pass":
                failures.append(f"{level} {rail} over its {share}% share")
    for level, (share, drops) in levels.items():
        for rail in rails:
            print(f"FIGURE ir_{level}_{rail}_pct {drops[rail]['share']:.4g}")

    # Worst partition and top per rail
    for rail in rails:
        partitions = {level: drops[rail] for level, (share, drops) in levels.items() if level != top}
        worst = max(partitions, key=lambda level: partitions[level]["share"])
        total = levels[top][1][rail]["share"] + partitions[worst]["share"]
        millivolts = levels[top][1][rail]["millivolts"] + partitions[worst]["millivolts"]
        print(f"FIGURE ir_sum_{rail}_pct {total:.4g}")
        print(f"FIGURE ir_sum_{rail}_mv {millivolts:.4g}")
        if total > args.limit:
            failures.append(f"{rail} {total:.3f}% ({top} and {worst}) over {args.limit}%")

    if failures:
        print(f"FAIL ir_sum: {', '.join(failures)}")
        return 1
    print(f"PASS ir_sum: every rail within {args.limit}%, every level within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main())

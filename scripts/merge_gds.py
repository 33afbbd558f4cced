#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : routed DEF and kit cell layouts into one GDS
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out as GDS with the kit's cell layouts.")
    parser.add_argument("--platform", required=True, type=Path, help="platform folder of the kit")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--out", required=True, type=Path, help="GDS to write")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="further LEF, after the kit's")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="further cell GDS")
    return parser.parse_args()


def design_name(def_file):
    with open(def_file) as text:
        for line in text:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    sys.exit(f"merge_gds: no DESIGN line in {def_file}")


def main():
    arguments = parse_arguments()
    platform = arguments.platform.resolve()
    top_name = design_name(arguments.def_file)

    # The technology file names its LEFs relative to the DEF's folder; they
    # are given here by absolute path instead, or the vias go missing with a
    # warning only.
    technology = kdb.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lef_files += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += sorted((platform / "lef").glob("fake*.lef"))
    lef_files += [path.resolve() for path in arguments.lef]
    options.lefdef_config.lef_files = [str(path) for path in lef_files]

    # Cells with a FOREIGN view stay empty shells until the GDS fills them.
    options.lefdef_config.macro_resolution_mode = 0

    layout = kdb.Layout()
    layout.read(str(arguments.def_file), options)
    if layout.cell(top_name) is None:
        sys.exit(f"merge_gds: DEF gave no cell {top_name}")

    for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        layout.read(str(gds))

    # A partition's GDS holds the kit's cells again. The copies read first
    # stay, so that no cell gets its shapes twice, and only the shells and
    # the cells that are new are filled.
    further = kdb.LoadLayoutOptions()
    further.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for gds in arguments.gds:
        layout.read(str(gds.resolve()), further)

    # Only the design's own tree is written.
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    allowed_empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            allowed_empty.append(cell.name)
        else:
            empty.append(cell.name)
    for name in sorted(allowed_empty):
        print(f"merge_gds: {name} has no layout and stays empty, as allowed")
    if empty:
        for name in sorted(empty):
            print(f"merge_gds: error, {name} has no layout")
        sys.exit(f"merge_gds: {len(empty)} cells without layout")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(arguments.out))
    print(f"merge_gds: {top_name} written to {arguments.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()

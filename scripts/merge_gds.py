#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(path):
    names = set()
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given absolute, because the technology file counts its own from
    # the DEF's folder and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each placed cell is emptied of its LEF abstract and filled from the kit's
    # GDS, which is read into the same layout and joins the cells by name. Via
    # cells keep the geometry that the DEF reader made for them.
    macros = set()
    for path in args.lef:
        macros |= lef_macros(path)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}", file=sys.stderr)
        return 1

    # TOP CELL ONLY
    # Cells of the GDS libraries that the design does not place are left out.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)
    result.write(args.out)

    placed = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {args.out} with {placed} instances under {top.name}, "
          f"{len(list(result.each_cell())) - 1} cells kept as instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())

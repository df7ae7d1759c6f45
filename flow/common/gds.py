#!/usr/bin/env python3
"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the generated technology set-up (Tcl)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
    args = parser.parse_args()

    tech = {}
    for line in open(args.tech):
        match = re.match(r"^set\s+(\w+)\s+\{?(.*?)\}?\s*$", line)
        if match:
            tech[match.group(1)] = match.group(2)

    # Read the layout with the kit's layer map
    technology = db.Technology()
    technology.load(tech["kit_lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech["kit_tech_lef"]] + tech["kit_cell_lefs"].split() + tech["kit_macro_lefs"].split()
    config.read_lef_with_def = False
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Replace the cell abstracts by their layouts
    cell_layout = db.Layout()
    for path in tech["kit_cell_gds"].split():
        cell_layout.read(path)
    replaced = 0
    empty = []
    for cell in list(layout.each_cell()):
        if cell.name == args.top or cell.is_top():
            continue
        source = cell_layout.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif not re.fullmatch(args.allow_empty, cell.name) and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    print(f"gds: {replaced} cells take their layout from the kit")
    if empty:
        print(f"gds: no layout for {len(empty)} cells, such as {empty[:5]}")
        return 1

    # Name the top cell and write
    top = layout.top_cell()
    top.name = args.top
    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

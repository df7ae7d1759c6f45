#!/usr/bin/env python3
"""Top GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def read_tech(path):
    tech = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+\{?(.*?)\}?\s*$", line)
        if match:
            tech[match.group(1)] = match.group(2)
    return tech


def lef_size(path, name):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == name and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the generated technology set-up (Tcl)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=LEF,GDS",
                        help="a hardened block with its abstract and its layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
    args = parser.parse_args()
    tech = read_tech(args.tech)
    blocks = {}
    for entry in args.block:
        name, files = entry.split("=", 1)
        lef, gds = files.split(",")
        blocks[name] = (lef, gds)

    # Read the layout with the kit's layer map
    technology = db.Technology()
    technology.load(tech["kit_lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = ([tech["kit_tech_lef"]] + tech["kit_cell_lefs"].split() + tech["kit_macro_lefs"].split()
                        + [lef for lef, gds in blocks.values()])
    config.read_lef_with_def = False
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Take each block's layout with the cells below it
    # The cells that a block shares with the top by name, kit cells and vias,
    # are cleared first, so that the block's copy is the only one.
    from_blocks = set()
    for name, (lef, gds) in blocks.items():
        block_layout = db.Layout()
        block_layout.read(gds)
        if block_layout.cell(name) is None:
            print(f"gds: {gds} has no cell {name}")
            return 1
        size = lef_size(lef, name)
        box = block_layout.cell(name).dbbox()
        if size is None or abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
            print(f"gds: {name} in {gds} is {box.width():.3f} x {box.height():.3f} um, its abstract {size}")
            return 1
        if abs(block_layout.dbu - layout.dbu) > 1e-12:
            print(f"gds: {gds} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
            return 1
        shared = 0
        for cell in block_layout.each_cell():
            from_blocks.add(cell.name)
            target = layout.cell(cell.name)
            if target is not None:
                target.clear()
                shared += 1
        layout.read(gds)
        print(f"gds: {name} read from {gds}, {shared} cells shared with the top")

    # Replace the remaining cell abstracts by their layouts
    cell_layout = db.Layout()
    for path in tech["kit_cell_gds"].split():
        cell_layout.read(path)
    replaced = 0
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in from_blocks:
            continue
        source = cell_layout.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif cell.is_empty() and not re.fullmatch(args.allow_empty, cell.name):
            empty.append(cell.name)
    for name in from_blocks:
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0 and not re.fullmatch(args.allow_empty, name):
            empty.append(name)
    print(f"gds: {replaced} cells take their layout from the kit")
    if empty:
        print(f"gds: no layout for {len(empty)} cells, such as {empty[:5]}")
        return 1

    # Name the top cell and write its tree alone
    top.name = args.top
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {top.hierarchy_levels()} levels below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Layout read-back of the GDS and the abstract"""

import argparse
import re
import sys

import klayout.db as db


def read_tech(path):
    tech = {}
    for line in open(path):
        match = re.match(r"^set\s+([\w()]+)\s+\{?(.*?)\}?\s*$", line)
        if match:
            tech[match.group(1)] = match.group(2)
    return tech


def read_def(path):
    """Die box in um, the component count and the pin names of a DEF."""
    die = None
    units = 1000
    components = 0
    pins = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] == "COMPONENTS":
                components = int(words[1])
            elif words[0] == "PINS":
                section = "pins"
            elif words[:2] == ["END", "PINS"]:
                break
            elif section == "pins" and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
    return die, components, pins


def supply_rectangles(path, pin):
    """Rectangles of one pin of a LEF by layer, from its text."""
    found = {}
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif inside and words[:2] == ["END", pin]:
                break
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                found.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return found


def metal_range(text):
    indices = [int(name[1:]) for name in text.split()]
    low, high = indices[0], indices[-1]
    return [f"M{index}" for index in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout that the views come from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True, choices=["part", "top"])
    parser.add_argument("--tech", required=True, help="the generated technology set-up (Tcl)")
    parser.add_argument("--require", action="append", default=[], help="a cell that the GDS must hold with layout")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that the kit ships without layout")
    args = parser.parse_args()

    tech = read_tech(args.tech)
    failures = []

    def check(ok, text):
        print(f"layout: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    # Read the final layout's die, components and pins
    die, components, def_pins = read_def(args.def_file)
    print(f"layout: {args.def_file}: die {die}, {components} components, {len(def_pins)} pins")
    if die is None or not def_pins:
        print(f"FAIL {args.top} layout: the DEF gives no die or no pins")
        return 1

    # Read the GDS
    print(f"layout: reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {args.top} layout: the GDS cannot be read ({error})")
        return 1
    cell = layout.cell(args.top)
    check(cell is not None and cell.is_top(), f"GDS top cell {args.top} present")
    if cell is not None:
        box = cell.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        check(all(abs(a - b) < 0.001 for a, b in zip(found, die)), f"GDS box {found} equals the DEF die {die}")

        # Count the placed cells, vias aside
        placed = sum(1 for instance in cell.each_inst()
                     if not instance.cell.name.upper().startswith("VIA"))
        check(placed == components, f"GDS places {placed} cells, the DEF {components}")

        # Find the pin labels
        labels = set()
        outside = 0
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string)
                point = shape.dtext.position()
                if not (die[0] <= point.x <= die[2] and die[1] <= point.y <= die[3]):
                    outside += 1
        missing = sorted(def_pins - labels)
        check(not missing, f"GDS labels every DEF pin ({len(def_pins) - len(missing)} of {len(def_pins)}"
              + (f", missing {missing[:5]})" if missing else ")"))
        check(outside == 0, f"GDS labels inside the die ({outside} outside)")

    # Look for cells without layout
    empty = [other.name for other in layout.each_cell()
             if other.bbox().empty() and not re.fullmatch(args.allow_empty, other.name)]
    check(not empty, f"GDS cells all have layout, {args.allow_empty} aside ({len(empty)} empty: {empty[:5]})")
    for name in args.require:
        other = layout.cell(name)
        check(other is not None and not other.bbox().empty(), f"GDS holds {name} with its layout")
    del layout

    # Read the abstract with the kit's layer map
    print(f"layout: reading {args.lef}")
    technology = db.Technology()
    technology.load(tech["kit_lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech["kit_tech_lef"]]
    config.produce_obstructions = True
    config.produce_lef_pins = True
    abstract = db.Layout()
    try:
        abstract.read(args.lef, options)
    except RuntimeError as error:
        print(f"FAIL {args.top} layout: the LEF cannot be read ({error})")
        return 1
    macro = abstract.cell(args.top)
    check(macro is not None, f"LEF macro {args.top} present")
    if macro is None:
        print(f"FAIL {args.top} layout: {len(failures)} checks failed")
        return 1
    box = macro.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    check(all(abs(a - b) < 0.001 for a, b in zip(found, die)), f"LEF size {found} equals the DEF die {die}")

    # Sort the abstract's shapes by layer and purpose
    pin_layers = {}
    shapes = {}
    for index in abstract.layer_indexes():
        name = abstract.get_info(index).name
        layer, _, purpose = name.partition(".")
        count = macro.shapes(index).size()
        if count:
            shapes[(layer, purpose)] = shapes.get((layer, purpose), 0) + count
        for shape in macro.shapes(index).each(db.Shapes.STexts):
            pin_layers.setdefault(shape.text_string, set()).add(layer)
    lef_pins = set(pin_layers)
    check(lef_pins == def_pins, f"LEF pins equal the DEF pins ({len(lef_pins)} against {len(def_pins)}"
          + (f", differing {sorted(lef_pins ^ def_pins)[:5]})" if lef_pins != def_pins else ")"))

    # Hold the pins and blockages to the layers of the plan
    # A supply pin must also run across the die on its layer, because the
    # grid of the level above lands on it there.
    supply = tech[f"kit_power_layers({args.level})"].split()[-1]
    signal_pin_layers = set(metal_range(tech[f"kit_pin_layers({args.level})"]))
    for name in ("VDD", "VSS"):
        check(shapes.get((supply, "PIN"), 0) > 0 and supply in pin_layers.get(name, set()),
              f"LEF supply pin {name} on {supply}")
        rectangles = supply_rectangles(args.lef, name).get(supply, [])
        across = sum(1 for left, bottom, right, top in rectangles
                     if right - left >= 0.9 * (die[2] - die[0]) or top - bottom >= 0.9 * (die[3] - die[1]))
        check(across > 0, f"LEF supply pin {name} has {across} straps across the die on {supply}")
    strays = sorted(name for name, layers in pin_layers.items()
                    if name not in ("VDD", "VSS") and not layers <= signal_pin_layers)
    check(not strays, f"LEF signal pins on {sorted(signal_pin_layers)} ({len(strays)} elsewhere: {strays[:5]})")
    routing = metal_range("M1 " + tech[f"kit_signal_layers({args.level})"].split()[-1])
    unblocked = [layer for layer in routing if not shapes.get((layer, "OBS"))]
    check(not unblocked, f"LEF blocks every routing layer of the level ({unblocked or 'none'} open)")

    if failures:
        print(f"FAIL {args.top} layout: {len(failures)} checks failed")
        return 1
    print(f"PASS {args.top} layout: GDS and LEF agree with the final layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

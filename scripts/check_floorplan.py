#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LEGAL_MACRO_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
FILL_PREFIXES = ("FILLER", "DECAP")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_tech(path):
    tech = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)(?:\((\w+)\))?\s+\{?(.*?)\}?\s*$", line)
        if match:
            name, index, value = match.groups()
            tech[f"{name}({index})" if index else name] = value
    return tech


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def statements(section):
    for text in section.split(";"):
        text = " ".join(text.split())
        if text.startswith("- "):
            yield text[2:]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x)))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    design["components"] = {}
    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        design["components"][words[0]] = (words[1], location)
    design["pins"] = {}
    for statement in statements(section("PINS")):
        name = statement.split()[0]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["nets"] = {}
    for statement in statements(section("NETS")):
        name = statement.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    design["special_layers"] = set(re.findall(r"\b(M\d+|V\d+)\b", section("SPECIALNETS")))
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("NETS")))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--level", default="part")
    parser.add_argument("--tolerance", type=float, default=0.04, help="allowed utilization above or below the target")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tech = read_tech(args.tech)
    print(f"check: reading {args.def_file}")
    design = read_def(args.def_file)
    lefs = tech["kit_cell_lefs"].split() + tech["kit_macro_lefs"].split()
    sizes = read_lef_sizes(lefs)
    macro_masters = set(tech["kit_macro_masters"].split())
    units = design["units"]
    failures = []

    def fail(message):
        failures.append(message)
        print(f"check: FAIL {message}")

    # Sort components into macros, cells and fill
    macros = {}
    cell_area = 0.0
    cells = []
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
            continue
        width, height = sizes[master]
        if location is None:
            fail(f"{name} is not placed")
            continue
        x, y, orient = location
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if master in macro_masters:
            macros[name] = (master, box, ORIENTATIONS.get(orient, orient))
        elif not master.startswith(FILL_PREFIXES):
            cell_area += width * height
            cells.append((name, box))
    print(f"check: {len(macros)} macros, {len(cells)} cells")

    # Utilization over the core outside the macros
    rows = design["rows"]
    if not rows:
        fail("the layout has no rows")
        return finish(failures)
    row_height = min(step for *_, step in rows) / units
    core = (
        min(x for x, *_ in rows) / units,
        min(y for _, y, *_ in rows) / units,
        max(x + count * step for x, _, count, _, step in rows) / units,
        max(y for _, y, *_ in rows) / units + 0.27,
    )
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in macros.values())
    utilization = cell_area / (core_area - macro_area)
    target = float(settings["part_utilization"])
    print(f"check: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
          f"utilization {utilization:.3f} against {target:.2f}")
    if abs(utilization - target) > args.tolerance:
        fail(f"utilization {utilization:.3f} is more than {args.tolerance} from {target}")

    # Macro orientation and count
    expected = {"fakeram_256x128": 4, "fakeram_256x64": 4, "fakeram7_64x256": 3}
    for master, count in expected.items():
        found = sum(1 for entry in macros.values() if entry[0] == master)
        if found != count:
            fail(f"{found} instances of {master}, expected {count}")
    for name, (master, box, orient) in sorted(macros.items()):
        if orient not in LEGAL_MACRO_ORIENTATIONS:
            fail(f"macro {name} is placed {orient}")

    # Keep-outs around the macros
    halo_x = float(settings["part_pin_halo"])
    halo_y = float(settings["part_row_halo"])
    intruders = 0
    for name, box in cells:
        for macro, (master, macro_box, orient) in macros.items():
            if (box[0] < macro_box[2] + halo_x - 1e-3 and box[2] > macro_box[0] - halo_x + 1e-3
                    and box[1] < macro_box[3] + halo_y - 1e-3 and box[3] > macro_box[1] - halo_y + 1e-3):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within the keep-out of {macro}")
                break
    print(f"check: {intruders} cells in macro keep-outs ({halo_x} um beside, {halo_y} um above and below)")
    if intruders > 5:
        fail(f"{intruders} cells in macro keep-outs in all")

    # Pin sides and pin layers
    die = [value / units for value in design["die"]]
    pin_layers = set(tech[f"kit_pin_layers({args.level})"].split())
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal_pins.items()
                if pin["location"] is None or abs(pin["location"][1] / units - die[3]) > 0.5]
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in pin_layers]
    print(f"check: {len(signal_pins)} signal pins, {len(off_edge)} off the spine edge, {len(wrong_layer)} off {sorted(pin_layers)}")
    if off_edge:
        fail(f"pins off the spine edge: {off_edge[:5]}")
    if wrong_layer:
        fail(f"pins off the pin layers: {wrong_layer[:5]}")
    clock = signal_pins.get("core_clk")
    if clock is None or clock["location"] is None:
        fail("core_clk has no placed pin")
    else:
        offset = clock["location"][0] / units - (die[0] + die[2]) / 2
        print(f"check: core_clk is {offset:+.2f} um from the middle of the spine edge")
        if abs(offset) > 1.0:
            fail(f"core_clk is {offset:+.2f} um from the middle of the spine edge")

    # Routing and grid layers
    top_layer = int(re.sub(r"\D", "", tech[f"kit_signal_layers({args.level})"].split()[1]))
    used = {int(layer[1:]) for layer in design["special_layers"] | design["wire_layers"] if layer.startswith("M")}
    print(f"check: metal layers in use {sorted(used)}, top allowed M{top_layer}")
    if used and max(used) > top_layer:
        fail(f"metal above M{top_layer} in use: M{max(used)}")

    # Scan chains
    scan_prefix = tech["kit_scan_flop_prefix"]
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith(scan_prefix)}
    # Repair may put buffers and inverters between a flop and the next scan
    # input, so a chain is followed through them.
    masters = {name: master for name, (master, _) in design["components"].items()}
    repeaters = ("BUF", "INV", "HB", "CKINV")
    driver_of = {}
    readers = {}
    repeater_inputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                driver_of[(inst, pin)] = net
            if pin == "SI":
                readers.setdefault(net, []).append(inst)
            if pin == "A" and masters.get(inst, "").startswith(repeaters):
                repeater_inputs.setdefault(net, []).append(inst)

    def repeater_tree(net):
        nets = [net]
        seen = {net}
        for current in nets:
            for repeater in repeater_inputs.get(current, []):
                following = driver_of.get((repeater, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    nets.append(following)
        return nets

    def scan_readers(net):
        return [inst for member in repeater_tree(net) for inst in readers.get(member, [])]

    def reaches_port(net, port):
        return any(port in net_ports.get(member, []) for member in repeater_tree(net))

    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = {}
    for name, net in port_net.items():
        net_ports.setdefault(net, []).append(name)
    chains = int(settings["scan_chains"])
    covered = set()
    complete = 0
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        while net is not None:
            if reaches_port(net, f"scan_out[{chain}]"):
                complete += 1
                break
            following = scan_readers(net)
            if len(following) != 1:
                fail(f"chain {chain} breaks after {length} flops ({len(following)} scan inputs on net {net})")
                break
            inst = following[0]
            if inst in covered:
                fail(f"chain {chain} loops at {inst}")
                break
            covered.add(inst)
            length += 1
            net = driver_of.get((inst, "QN"))
        print(f"check: chain {chain} holds {length} flops")
    missing = scan_flops - covered
    print(f"check: {complete} of {chains} chains complete, {len(covered)} of {len(scan_flops)} scan flops on chains")
    if complete != chains:
        fail(f"{complete} of {chains} chains reach their scan output")
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return finish(failures)


def finish(failures):
    if failures:
        print(f"check: FAILED with {len(failures)} faults")
        return 1
    print("check: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

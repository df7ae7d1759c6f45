#!/usr/bin/env python3
"""Floorplan figures of a level"""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import ORIENTATIONS, read_def, read_lef_sizes, read_settings, read_tech  # noqa: E402

FILL_PREFIXES = ("FILLER", "DECAP")
SOUTH_ROW = ["u_part0", "u_part1", "u_part2"]
NORTH_ROW = ["u_part3", "u_part4", "u_part5"]


def slvt_share(design, suffix, blocks, taps):
    """Cells with transistors and SLVT cells among them"""
    cells = 0
    slvt = 0
    for master, _ in design["components"].values():
        if master in blocks or master in taps or master.startswith(FILL_PREFIXES):
            continue
        cells += 1
        slvt += master.endswith(suffix)
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--part-lef", help="the partition abstract that the top was placed with")
    parser.add_argument("--aspect-low", type=float, default=1.4, help="least die width over height")
    parser.add_argument("--aspect-high", type=float, default=1.6, help="greatest die width over height")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel between partitions, um")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"floorplan: FAIL {message}")

    if not Path(args.def_file).exists():
        print(f"floorplan: {args.def_file} is missing")
        print(f"floorplan: FAIL {args.level}")
        return 1
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    tech = read_tech(args.tech)
    slvt_cap = float(settings["slvt_cap"])

    # Run the flow's floorplan and scan check on a partition
    if args.level == "part":
        command = [sys.executable, str(Path(__file__).resolve().parent.parent / "check_floorplan.py"),
                   "--def", args.def_file, "--settings", args.settings[0], "--tech", args.tech, "--level", "part"]
        print(f"floorplan: running {' '.join(command[1:2])}")
        if subprocess.run(command).returncode != 0:
            fail("the floorplan and scan check failed on the partition")

    print(f"floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    blocks = set(tech["kit_macro_masters"].split()) | {"ssu_part"}

    # Count SLVT cells
    # Well taps hold no transistor, so they are left out with fill and decap.
    taps = {tech["kit_tap_cell"]}
    tap_count = sum(master in taps for master, _ in design["components"].values())
    cells, slvt = slvt_share(design, tech["kit_slvt_suffix"], blocks, taps)
    share = slvt / cells if cells else 1.0
    print(f"floorplan: {slvt} of {cells} cells are SLVT ({100 * share:.1f}%, at most {100 * slvt_cap:.0f}%), "
          f"{tap_count} well taps left out")
    if not cells:
        fail("the layout has no cells")
    elif share > slvt_cap:
        fail(f"SLVT share {100 * share:.1f}% is over {100 * slvt_cap:.0f}%")

    if args.level == "top":
        check_top(args, design, units, fail)

    print(f"floorplan: {'FAIL' if failures else 'PASS'} {args.level}, {len(failures)} faults")
    return 1 if failures else 0


def check_top(args, design, units, fail):
    part_lef = Path(args.part_lef) if args.part_lef else None
    if part_lef is None or not part_lef.exists():
        fail(f"partition abstract {part_lef} is missing")
        return
    width, height = read_lef_sizes([part_lef])["ssu_part"]

    # Find the partitions and their orientation
    boxes = {}
    for name in SOUTH_ROW + NORTH_ROW:
        entry = design["components"].get(name)
        if entry is None or entry[1] is None:
            fail(f"{name} is missing or not placed")
            continue
        x, y, orient = entry[1]
        orient = ORIENTATIONS.get(orient, orient)
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
        expected = {"R0"} if name in SOUTH_ROW else {"MX"}
        print(f"floorplan: {name} at ({x / units:.3f}, {y / units:.3f}) {orient}")
        if orient not in expected:
            fail(f"{name} is placed {orient}, expected {' or '.join(sorted(expected))}")
    if len(boxes) != 6:
        return

    # Measure the channels between neighbours in each row
    for row in (SOUTH_ROW, NORTH_ROW):
        for west, east in zip(row, row[1:]):
            channel = boxes[east][0] - boxes[west][2]
            print(f"floorplan: channel {west} to {east} is {channel:.3f} um (at most {args.channel_limit} um)")
            if channel < 0:
                fail(f"{west} and {east} overlap by {-channel:.3f} um")
            elif channel > args.channel_limit + 1e-6:
                fail(f"channel {west} to {east} is {channel:.3f} um wide")

            # Keep logic out of the channel
            low = max(boxes[west][1], boxes[east][1])
            high = min(boxes[west][3], boxes[east][3])
            inside = [name for name, (master, location) in design["components"].items()
                      if location and not master.startswith(FILL_PREFIXES) and master != "ssu_part"
                      and boxes[west][2] <= location[0] / units < boxes[east][0]
                      and low <= location[1] / units < high]
            if inside:
                fail(f"{len(inside)} cells in the channel {west} to {east}, such as {inside[0]}")

    # Check the die aspect
    die = [value / units for value in design["die"]]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.3f} "
          f"(between {args.aspect_low} and {args.aspect_high})")
    if not args.aspect_low <= aspect <= args.aspect_high:
        fail(f"die aspect {aspect:.3f} is outside {args.aspect_low} to {args.aspect_high}")

    # Check the pin sides
    south = []
    outside_span = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or pin["location"][1] / units - die[1] > 0.5:
            south.append(name)
            continue
        x = pin["location"][0] / units
        if name.startswith(("fab_", "seq_", "scan_")) and not boxes["u_part1"][0] <= x <= boxes["u_part1"][2]:
            outside_span.append(name)
    print(f"floorplan: {len(south)} signal pins off the south edge, {len(outside_span)} port pins not below u_part1")
    if south:
        fail(f"pins off the south edge: {south[:5]}")
    if outside_span:
        fail(f"fabric, sequencer or scan pins not below u_part1: {outside_span[:5]}")
    clock = design["pins"].get("core_clk")
    if clock is None or clock["location"] is None:
        fail("core_clk has no placed pin")
    else:
        x = clock["location"][0] / units
        print(f"floorplan: core_clk enters at x = {x:.2f} um")
        if x > boxes["u_part0"][2]:
            fail(f"core_clk at x = {x:.2f} um is not at the southwest corner (below u_part0)")


if __name__ == "__main__":
    sys.exit(main())

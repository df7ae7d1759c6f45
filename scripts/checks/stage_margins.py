#!/usr/bin/env python3
"""Stage margin record"""

import argparse
import json
import re
import sys
from pathlib import Path

# Stage, the record that holds its figures, and the settings key of its margin
# The floorplan session times the synthesized netlist first and writes its
# record as synth.json.
STAGES = [
    ("synthesis", ["synth.json"], "synth_setup_margin"),
    ("placement", ["place.json"], "place_setup_margin"),
    ("clock tree", ["cts.json"], "cts_setup_margin"),
    ("routing", ["route.json"], "route_setup_margin"),
    ("routed ECO", ["eco2.json", "eco.json"], "route_setup_margin"),
]


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="the level's build folder")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    results = Path(args.results)
    failures = []
    rows = []

    # Read each stage's record
    for stage, names, key in STAGES:
        margin = float(settings[key]) if key in settings else None
        record = next((results / name for name in names if (results / name).exists()), None)
        if margin is None:
            failures.append(f"{stage}: {key} is not in the settings")
            rows.append((stage, "-", "-", "-", "-", "-", "no margin"))
            continue
        if record is None:
            failures.append(f"{stage}: none of {', '.join(names)} in {results}")
            rows.append((stage, "-", f"{margin:.0f}", "-", "-", "-", "no record"))
            continue
        print(f"margins: {stage} from {record}")
        try:
            figures = json.loads(record.read_text())
            wns = float(figures["setup_wns_ps"])
            tns = float(figures["setup_tns_ps"])
            hold = float(figures["hold_wns_ps"])
            cells = int(figures["cells"])
            recorded = float(figures["setup_margin_ps"])
        except (ValueError, KeyError, TypeError) as error:
            failures.append(f"{stage}: {record.name} cannot be read ({error})")
            rows.append((stage, record.name, f"{margin:.0f}", "-", "-", "-", "unread"))
            continue
        verdict = "met" if wns >= margin else "missed"
        if wns < margin:
            failures.append(f"{stage}: setup WNS {wns:.1f} ps is under the margin of {margin:.0f} ps")

        # The record must judge the stage against the same margin
        if abs(recorded - margin) > 1e-6:
            verdict = "wrong margin"
            failures.append(f"{stage}: {record.name} judges against {recorded:g} ps, the settings give "
                            f"{margin:g} ps ({key})")
        rows.append((stage, record.name, f"{margin:.0f}", f"{wns:.1f}", f"{tns:.1f}", f"{hold:.1f}", verdict, cells))

    # Print and write the table
    header = ("stage", "record", "margin ps", "setup WNS ps", "setup TNS ps", "hold WNS ps", "result")
    table = [header] + [row[:7] for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    lines = [f"Stage margins of {args.level} ({results})", ""]
    for index, row in enumerate(table):
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")

    for failure in failures:
        print(f"margins: {failure}")
    print(f"margins: {'FAIL' if failures else 'PASS'} {args.level}, table in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run table row"""

import argparse
import csv
import json
import re
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "route", "eco", "eco2", "final"]
HEADER = ["run", "level", "stage", "wns_ps", "tns_ps", "hold_wns_ps", "overflow", "drc", "cell_area_um2", "cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()
    results = Path(args.results)

    # Take the figures of the last stage reached
    # A stage counts only if its figures are newer than those of the stage
    # before, so that files left by an older run are passed over.
    reached = []
    for stage in STAGES:
        path = results / f"{stage}.json"
        if not path.exists():
            continue
        if reached and path.stat().st_mtime < (results / f"{reached[-1]}.json").stat().st_mtime:
            break
        reached.append(stage)
    if not reached:
        raise SystemExit(f"record: no stage figures in {results}")
    stage = reached[-1]
    figures = json.loads((results / f"{stage}.json").read_text())
    print(f"record: {args.run} reached {stage}")

    # Count overflow and router violations where the layout was routed
    overflow = drc = ""
    log = results / "route.log"
    if stage in ("route", "final") and log.exists():
        text = log.read_text()
        found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity.*?; (all have free tracks|.*)", text)
        overflow = "0" if not found or found[-1][1] == "all have free tracks" else found[-1][0]
        counts = re.findall(r"Number of violations = (\d+)", text)
        drc = counts[-1] if counts else ""
    # The routed ECO's record, where there is one, holds the last violations
    for name in ("eco.json", "eco2.json"):
        eco = results / name
        if stage == "final" and eco.exists():
            drc = str(json.loads(eco.read_text()).get("drc_violations", drc))
    if "drc_violations" in figures:
        drc = str(figures["drc_violations"])

    row = [args.run, args.level, stage, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["hold_wns_ps"],
           overflow, drc, figures["cell_area_um2"], figures["cells"]]
    table = Path(args.table)
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.writer(handle)
        if new:
            writer.writerow(HEADER)
        writer.writerow(row)
    print("record: " + ",".join(str(value) for value in row))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]


def git(*words):
    """Output of a read-only git command, or an empty string."""
    try:
        result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return ""
    return result.stdout.strip()


def find_run(table, level, figures):
    """The run of the table whose final figures are those of the layout."""
    # The build folder keeps no run name, so the figures name the run. A
    # rebuild with equal figures takes the name of the run it repeats.
    keys = [("wns_ps", "setup_wns_ps"), ("tns_ps", "setup_tns_ps"), ("hold_wns_ps", "hold_wns_ps"),
            ("cell_area_um2", "cell_area_um2"), ("cells", "cells")]
    found = None
    with open(table) as handle:
        for row in csv.DictReader(handle):
            if row["level"] != level or row["stage"] != "final":
                continue
            try:
                if all(abs(float(row[column]) - float(figures[figure])) < 1e-6 for column, figure in keys):
                    found = row["run"]
            except (KeyError, ValueError):
                continue
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def views(design, level):
    """Each view with its file, the way it was made and the read-backs that read it."""
    ports = [f"ports_{corner}" for corner in CORNERS]
    if level == "part":
        table = [("gds", f"{design}.gds", "the flow's GDS merge of final.def (flow/common/gds.py)",
                  ["layout", "top_flow"]),
                 ("lef", f"{design}.lef", "the final stage (flow/common/final.tcl)", ["layout", "top_flow"])]
        table += [(f"liberty_{corner}", f"{design}_{corner}.lib",
                   "the flow's views stage (flow/common/views.tcl), in a session of this corner alone",
                   [f"ports_{corner}", "top_flow"]) for corner in CORNERS]
    else:
        table = [("gds", f"{design}.gds", "the flow's GDS merge of final.def with the partition (flow/top/gds.py)",
                  ["layout"]),
                 ("lef", f"{design}.lef", "scripts/handoff/layout_views.tcl from final.odb, with the M9 straps as "
                  "supply pins", ["layout"])]
        table += [(f"liberty_{corner}", f"{design}_{corner}.lib",
                   f"scripts/handoff/timing_view.tcl from final.odb, in a session of this corner alone, with the "
                   f"partition's {corner} view inside", [f"ports_{corner}"]) for corner in CORNERS]
    table += [
        ("netlist", f"{design}.v", "scripts/handoff/layout_views.tcl from final.odb, without fill, decap and tap cells",
         ports),
        ("netlist_physical", f"{design}_physical.v", "scripts/handoff/layout_views.tcl from final.odb", ["netlist"]),
        ("spef", f"{design}.spef", "the final stage's extraction, which serves the max, typical and min RC corners "
         "because the kit has one rule set", ports),
        ("sdc_func", f"{design}_func.sdc", f"constraints/{design}_func.sdc, the mode the level was closed in", ports),
        ("sdc_shift", f"{design}_shift.sdc", f"constraints/{design}_shift.sdc, timed by sign-off only", []),
    ]
    return table


def readbacks(level, tolerance):
    table = {"layout": "KLayout reads the GDS and the abstract against final.def",
             "netlist": "OpenROAD links the netlist with physical cells against the abstracts and counts it "
                        "against final.def"}
    for corner in CORNERS:
        table[f"ports_{corner}"] = (f"OpenSTA times the ports of the {corner} view and of the netlist with its "
                                    f"parasitics, which must agree within {tolerance:g} ps")
    if level == "part":
        table["top_flow"] = ("the top's floorplan stage (flow/top/floorplan.tcl through flow/top/views.tcl) reads "
                             "the abstract and the view of each corner, its synthesis the ss view and its GDS merge "
                             "(flow/top/gds.py) the GDS; the read-back confirms these are the same files")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--layout", help="the final layout folder of the level")
    parser.add_argument("--level", choices=["part", "top"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps, as the port read-back used")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--check", action="store_true", help="only fail unless every read-back passed")
    args = parser.parse_args()
    folder = Path(args.folder)
    out = folder / "manifest.json"

    # Judge an existing manifest
    if args.check:
        manifest = json.loads(out.read_text())
        failed = [name for name, entry in manifest["read_back"].items() if entry["verdict"] != "PASS"]
        for name, entry in manifest["read_back"].items():
            print(f"handoff: {args.design} {name}: {entry['verdict']}")
        if failed:
            print(f"FAIL {args.design} hand-off: read-backs {', '.join(failed)} did not pass")
            return 1
        print(f"PASS {args.design} hand-off: {len(manifest['read_back'])} read-backs passed")
        return 0
    if not args.layout or not args.level:
        parser.error("--layout and --level are needed to write a manifest")

    # Name the run that made the layout
    layout = Path(args.layout)
    figures = json.loads((layout / "final.json").read_text())
    run = find_run(args.runs, args.design, figures)
    recorded = git("log", "--format=%h %s", "-S", f"{run},", "--", args.runs).splitlines() if run else []
    modified = git("status", "--porcelain", "--untracked-files=no").splitlines()

    # Collect the read-back verdicts
    verdicts = {}
    for name, what in readbacks(args.level, args.tolerance).items():
        status = folder / "readback" / f"{name}.status"
        verdict = status.read_text().strip() if status.exists() else "FAIL (not run)"
        verdicts[name] = {"verdict": verdict, "what": what, "log": f"readback/{name}.log"}

    entries = []
    for name, file, made, read in views(args.design, args.level):
        path = folder / file
        if not path.exists():
            print(f"manifest: {path} is missing")
            return 1
        entries.append({"view": name, "file": file, "bytes": path.stat().st_size, "sha256": digest(path),
                        "made_by": made, "read_back": read})

    manifest = {
        "generated_by": "scripts/handoff/manifest.py, from make handoff",
        "design": args.design,
        "run": run or "not in " + args.runs,
        "run_recorded_in": recorded[-1] if recorded else "no commit records the run",
        "layout": {"database": str(layout / "final.odb"),
                   "saved": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime((layout / "final.odb").stat().st_mtime)),
                   "figures": {key: figures.get(key) for key in ("cells", "setup_wns_ps", "setup_tns_ps",
                                                                 "hold_wns_ps")}},
        "handoff_commit": git("rev-parse", "--short", "HEAD") or "unknown",
        "handoff_tree": f"{len(modified)} tracked files modified" if modified else "clean",
        "views": entries,
        "read_back": verdicts,
    }
    out.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"manifest: {out}: {len(entries)} views of run {manifest['run']}, {len(verdicts)} read-backs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

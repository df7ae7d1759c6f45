#!/usr/bin/env python3
"""Flow gate"""

import argparse
import json
import sys
from pathlib import Path


def read_slvt_cap(path):
    """The SLVT cap of the flow's settings, or None"""
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[:2] == ["set", "slvt_cap"]:
            return float(words[2])
    return None


def within_slvt_cap(value, figures):
    cap = figures.get("slvt_cap")
    if not isinstance(cap, (int, float)):
        raise ValueError("slvt_cap is missing")
    return value <= cap


# Check, figure of the stage record and the rule it must meet
CHECKS = [
    ("unconstrained", "unconstrained_endpoints", "no endpoint without a timing check", lambda value, _: value == 0),
    ("sdc", "sdc_unmatched", "no constraint that matches nothing", lambda value, _: value == 0),
    ("macros", "macro_faults", "every macro placed, in the core and apart", lambda value, _: value == 0),
    ("placement", "placement_faults", "a legal placement", lambda value, _: value == 0),
    ("power", "power_grid_faults", "every supply shape joined", lambda value, _: value == 0),
    ("unrouted", "unrouted_nets", "no net without wires", lambda value, _: value == 0),
    ("wiring", "wiring_faults", "no open or dead end in the wires", lambda value, _: value == 0),
    ("drc", "drc_violations", "no violation left by the router", lambda value, _: value == 0),
    ("setup", "setup_wns_ps", "setup slack of 0 or more", lambda value, _: value >= 0),
    ("hold", "hold_wns_ps", "hold slack of 0 or more", lambda value, _: value >= 0),
    ("slvt", "slvt_share", "an SLVT share among cells with transistors within slvt_cap", within_slvt_cap),
]


def read_pending(path, prefix):
    """Rows of the pending list whose key belongs to this gate"""
    rows = {}
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key or not key.startswith(prefix):
            continue
        rows[key] = (number, reason.strip())
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="design name, such as ssu_part")
    parser.add_argument("--results", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--stage", default="route", help="stage whose record is judged")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that give slvt_cap")
    args = parser.parse_args()
    results = Path(args.results or f"build/{args.level}")
    record = results / f"{args.stage}.json"
    prefix = f"flow_{args.level}_"
    pending = read_pending(Path(args.pending), prefix)
    failures = []
    waived = []

    # Read the stage record
    figures = {}
    if record.exists():
        try:
            figures = json.loads(record.read_text())
        except ValueError as error:
            failures.append(f"{record} cannot be read ({error})")
        print(f"gate: {args.level} {args.stage} figures from {record}")

        # Take the cap from the settings where the record does not give it
        cap = read_slvt_cap(Path(args.settings))
        if "slvt_cap" not in figures and cap is not None:
            figures["slvt_cap"] = cap
    else:
        print(f"gate: {args.level} has no {record.name}, so every figure is missing")

    # Judge each figure
    passed = set()
    for name, key, rule, holds in CHECKS:
        check = prefix + name
        value = figures.get(key)
        if value is None:
            verdict = f"{key} is missing"
        elif not isinstance(value, (int, float)):
            verdict = f"{key} is not a number ({value!r})"
        else:
            try:
                met = holds(value, figures)
            except ValueError as error:
                met = False
                verdict = f"{key} = {value}, and {error}"
            else:
                verdict = f"{key} = {value}, against {rule}"
            if met:
                passed.add(check)
                print(f"gate: pass {check}: {key} = {value}")
                continue
        if check in pending:
            number, reason = pending[check]
            if reason:
                waived.append(check)
                print(f"gate: pending {check}: {verdict} ({args.pending} line {number}: {reason})")
                continue
            verdict += f", and its pending row on line {number} gives no reason"
        failures.append(f"{check}: {verdict}")
        print(f"gate: FAIL {check}: {verdict}")

    # Reject pending rows that nothing needs
    known = {prefix + name for name, _, _, _ in CHECKS}
    for check, (number, _) in pending.items():
        if check not in known:
            failures.append(f"{args.pending} line {number}: {check} is no check of this gate")
        elif check in passed:
            failures.append(f"{args.pending} line {number}: {check} passes, so its row must go")
    for failure in failures:
        if not failure.startswith(prefix):
            print(f"gate: FAIL {failure}")

    print(f"gate: {args.level} {'FAIL' if failures else 'PASS'} "
          f"({len(passed)} passed, {len(waived)} pending, {len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Verdict of an equivalence report"""

import argparse
import json
import sys
from pathlib import Path


def fail(label, reason):
    print(f"equiv: {label} FAIL, {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    label = args.label

    # Read the report
    try:
        report = json.loads(Path(args.report).read_text())
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        comparison = report["comparison"]
        designs = {design["role"]: design for design in report["designs"]}
        golden = designs["golden"]
        candidate = designs["candidate"]
        assumed = report["assumes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(label, f"no readable report in {args.report} ({error!r})")

    # Take only a proof of every compare point
    if verdict != "EQUIVALENT" or exit_code != 0:
        fail(label, f"verdict {verdict}, exit {exit_code}: {report.get('why', '')}")
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", -1)
    if compared == 0 or compared != comparable:
        fail(label, f"{compared} of {comparable} compare points compared")
    if comparison.get("differences_found") != 0:
        fail(label, f"{comparison.get('differences_found')} differences found")
    for role, design in designs.items():
        points = design["compare_points"]
        for kind in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
            if points.get(kind, -1) != 0:
                fail(label, f"{points.get(kind)} compare points of the {role} are {kind.replace('_', ' ')}")
        for kind, count in points["skipped"].items():
            if count != 0:
                fail(label, f"{count} compare points of the {role} skipped as {kind.replace('_', ' ')}")
        if design["free_variables"].get("one_sided", -1) != 0:
            fail(label, f"{design['free_variables'].get('one_sided')} inputs of the {role} have no partner")

    print(f"equiv: {label} PASS, {compared} of {comparable} compare points proved "
          f"({golden['compare_points']['collected']} in the golden, {candidate['compare_points']['collected']} in the netlist)")
    for assumption in assumed:
        print(f"equiv:   assumed {assumption}")


if __name__ == "__main__":
    main()

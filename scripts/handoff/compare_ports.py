#!/usr/bin/env python3
"""Port path comparison"""

import argparse
import csv
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["port"], row["check"], row["clock"])] = float(row["slack_ps"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="port paths of the netlist with its parasitics")
    parser.add_argument("--model", required=True, help="port paths of the timing model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = read_table(args.netlist)
        model = read_table(args.model)
    except (OSError, KeyError, ValueError) as error:
        print(f"ports: {args.label}: cannot read the port paths ({error})")
        print(f"FAIL {args.label}")
        return 1

    # Pair the paths of both sessions
    # A path that one session times and the other does not counts as a miss.
    rows = []
    for key in sorted(set(netlist) | set(model)):
        netlist_slack = netlist.get(key)
        model_slack = model.get(key)
        difference = None if netlist_slack is None or model_slack is None else model_slack - netlist_slack
        miss = difference is None or abs(difference) > args.tolerance
        rows.append((key, netlist_slack, model_slack, difference, miss))
    rows.sort(key=lambda row: (not row[4], -abs(row[3] or 0.0)))
    misses = [row for row in rows if row[4]]

    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [f"{args.label}: worst slack of each port, check and capture clock, with the port budgets at the clock "
             f"pins, netlist against model, tolerance {args.tolerance:g} ps",
             f"{'port':24} {'check':6} {'clock':11} {'netlist':>9} {'model':>9} {'model-netlist':>14}"]
    for (port, check, clock), netlist_slack, model_slack, difference, miss in rows:
        lines.append(f"{port:24} {check:6} {clock:11} {cell(netlist_slack):>9} {cell(model_slack):>9} "
                     f"{cell(difference):>14}" + ("  MISS" if miss else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report
    print(f"ports: {args.label}: {len(rows)} port paths, {len(rows) - len(misses)} within {args.tolerance:g} ps "
          f"(table in {args.out})")
    for line in lines[1:2] + [line for line in lines[2:] if line.endswith("MISS")][:20]:
        print(f"ports:   {line}")
    if not rows:
        print(f"ports: {args.label}: no port path in either session")
    if misses or not rows:
        print(f"FAIL {args.label}: {len(misses)} port paths differ by more than {args.tolerance:g} ps or are "
              f"timed in one session only")
        return 1
    worst = max(abs(row[3]) for row in rows)
    print(f"PASS {args.label}: worst difference {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

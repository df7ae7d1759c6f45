#!/usr/bin/env python3
"""Per-layer RC fit to extraction"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

# Leave a layer at its present value when it carries less than this share of
# the routed length, because a handful of nets cannot fix its figure.
MINIMUM_SHARE = 0.01


def read_present(path):
    layers = {}
    vias = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


def read_routing(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    lengths = {}
    vias = {}
    for statement in section.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- ") or "ROUTED" not in statement:
            continue
        name = statement.split()[1].replace("\\", "")
        length = defaultdict(float)
        cuts = defaultdict(int)
        for piece in re.split(r"\+ ROUTED |NEW ", statement)[1:]:
            words = piece.split()
            layer = words[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / units
                previous = current
            for via in re.findall(r"\) (VIA(\d)\d)\b", piece):
                cuts[f"V{via[1]}"] += 1
        lengths[name] = length
        vias[name] = cuts
    return lengths, vias


def read_spef(path):
    text = Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
    capacitance_scale = {"PF": 1e3, "FF": 1.0}[re.search(r"\*C_UNIT 1 (\w+)", text).group(1)]
    resistance_scale = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"\*R_UNIT 1 (\w+)", text).group(1)]
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        header = block.split("\n", 1)[0].split()
        name = names.get(header[0], header[0]).replace("\\", "")
        resistance = 0.0
        if "*RES" in block:
            for line in block.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                resistance += float(line.split()[-1])
        nets[name] = (float(header[1]) * capacitance_scale, resistance * resistance_scale)
    return nets


def fit(rows, targets, fixed):
    matrix = numpy.array(rows)
    target = numpy.array(targets) - matrix[:, list(fixed)] @ numpy.array(list(fixed.values())) if fixed else numpy.array(targets)
    free = [column for column in range(matrix.shape[1]) if column not in fixed]
    solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
    values = dict(zip(free, solution))
    values.update(fixed)
    return [values[column] for column in range(matrix.shape[1])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--spef", required=True, help="its extraction")
    parser.add_argument("--present", required=True, help="the set_layer_rc lines in use")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.spef, args.present):
        if not Path(path).exists():
            print(f"fit: {path} is missing")
            print("fit: FAIL")
            return 1
    present, present_vias = read_present(args.present)
    print(f"fit: reading {args.def_file}")
    lengths, vias = read_routing(args.def_file)
    print(f"fit: reading {args.spef}")
    extracted = read_spef(args.spef)
    layers = sorted(present, key=lambda name: int(name[1:]))

    # Pair routed nets with their extraction
    names = [name for name in lengths if name in extracted and sum(lengths[name].values()) > 0]
    print(f"fit: {len(names)} routed nets, {len(lengths) - len(names)} without extraction or wire")
    if len(names) < 100:
        print("fit: FAIL too few nets to fit")
        return 1
    rows = [[lengths[name][layer] for layer in layers] for name in names]
    totals = numpy.array(rows).sum(axis=0)
    share = totals / totals.sum()
    fixed_resistance = {}
    fixed_capacitance = {}
    for column, layer in enumerate(layers):
        print(f"fit: {layer} carries {totals[column]:.0f} um ({100 * share[column]:.1f}%)")
        if share[column] < MINIMUM_SHARE:
            fixed_resistance[column] = present[layer][0]
            fixed_capacitance[column] = present[layer][1]

    # Fit capacitance per um of each layer
    capacitance = fit(rows, [extracted[name][0] for name in names], fixed_capacitance)

    # Fit resistance per um after the vias' share
    via_resistance = [sum(count * present_vias.get(cut, 0.0) for cut, count in vias[name].items()) for name in names]
    resistance = fit(rows, [extracted[name][1] - via for name, via in zip(names, via_resistance)], fixed_resistance)

    # Reject a fit that is not physical
    failures = 0
    for column, layer in enumerate(layers):
        if capacitance[column] <= 0 or resistance[column] <= 0:
            print(f"fit: FAIL {layer} fits to R {resistance[column]:.4g} C {capacitance[column]:.4g}")
            failures += 1
    if failures:
        print("fit: FAIL")
        return 1

    # Show the fit against the extraction
    predicted = numpy.array(rows) @ numpy.array(capacitance)
    actual = numpy.array([extracted[name][0] for name in names])
    print(f"fit: total wire capacitance {predicted.sum():.1f} fF fitted, {actual.sum():.1f} fF extracted")
    lines = [f"# Generated by scripts/checks/fit_layer_rc.py from the extraction of {args.level}; do not edit",
             "# Units are kohm and fF per um, as in the cell libraries."]
    print(f"fit: {'layer':6} {'R now':>10} {'R fitted':>10} {'C now':>10} {'C fitted':>10}")
    for column, layer in enumerate(layers):
        note = " (kept)" if column in fixed_capacitance else ""
        print(f"fit: {layer:6} {present[layer][0]:10.4g} {resistance[column]:10.4g} "
              f"{present[layer][1]:10.4g} {capacitance[column]:10.4g}{note}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[column]:.5E} -capacitance {capacitance[column]:.5E}")

    # Give the length-weighted mean of the routed layers
    # The placement estimate prices every signal net on one layer, so these
    # figures suit set_wire_rc -signal better than any single layer.
    weights = totals / totals.sum()
    mean_resistance = float(weights @ numpy.array(resistance))
    mean_capacitance = float(weights @ numpy.array(capacitance))
    print(f"fit: length-weighted mean R {mean_resistance:.5g} C {mean_capacitance:.5g} per um")
    lines.append(f"# Length-weighted mean of the routed layers: resistance {mean_resistance:.5E}, "
                 f"capacitance {mean_capacitance:.5E}")
    for cut in sorted(present_vias, key=lambda name: int(name[1:])):
        lines.append(f"set_layer_rc -via {cut} -resistance {present_vias[cut]:.3E}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"fit: wrote {args.out}")
    print("fit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

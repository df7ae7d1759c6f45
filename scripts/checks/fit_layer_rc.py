#!/usr/bin/env python3
"""Layer and wire RC fit to extraction"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

# Leave a layer at its present value when it carries less than this share of
# the routed length, because a handful of nets cannot fix its figure.
MINIMUM_SHARE = 0.01

# Most routed nets must have an extraction and an estimate
MINIMUM_PAIRED = 0.9

# Vias that the estimate puts on every pin, between the pin and the wire
PIN_VIAS = ("V1", "V2")

LENGTH_CLASSES = [(0, 5, "signal, under 5 um"), (5, 20, "signal, 5 to 20 um"), (20, 100, "signal, 20 to 100 um"),
                  (100, float("inf"), "signal, 100 um and over")]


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


def read_wire_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("signal", "clock"):
            values[words[0]] = (float(words[1]), float(words[2]))
        elif len(words) == 2 and words[0] == "corner":
            values["corner"] = words[1]
    return values


def read_routing(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for statement in section.split(" ;\n"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0])
        length = defaultdict(float)
        cuts = defaultdict(int)
        for piece in re.split(r"\+ ROUTED |NEW ", statement)[1:]:
            layer = piece.split()[0]
            # Patches carry a RECT after their point and add no length
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split(" RECT ")[0])
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length[layer] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / units
                previous = current
            for cut in re.findall(r"\) VIA(\d)\d\b", piece):
                cuts[f"V{cut}"] += 1
        nets[name] = {"pins": len(connections), "clock": "+ USE CLOCK" in statement,
                      "length": dict(length), "cuts": dict(cuts)}
    return nets


def read_spef(path):
    """Total capacitance, wire capacitance off the pins and summed resistance of each net, in fF and kohm"""
    text = Path(path).read_text()
    header, body = text.split("*D_NET", 1)
    names = dict(re.findall(r"^(\*\d+) (\S+)$", header, re.M))
    capacitance_scale = {"PF": 1e3, "FF": 1.0}[re.search(r"\*C_UNIT 1 (\w+)", header).group(1)]
    resistance_scale = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"\*R_UNIT 1 (\w+)", header).group(1)]
    nets = {}
    for block in ("*D_NET" + body).split("*D_NET ")[1:]:
        first, _, rest = block.partition("\n")
        key, total = first.split()[:2]
        name = names.get(key, key).replace("\\", "")
        off_pins = 0.0
        resistance = 0.0
        if "*CAP" in rest:
            for line in rest.split("*CAP", 1)[1].split("*RES", 1)[0].split("*END", 1)[0].strip().splitlines():
                words = line.split()
                # Internal nodes are named NET:INDEX, pins INSTANCE:PIN or PORT
                if len(words) == 3 and re.fullmatch(r"\*\d+:\d+", words[1]):
                    off_pins += float(words[2])
        if "*RES" in rest:
            for line in rest.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                resistance += float(line.split()[-1])
        nets[name] = (float(total) * capacitance_scale, off_pins * capacitance_scale, resistance * resistance_scale)
    return nets


def least_squares(rows, targets, fixed, by_length=False):
    """Fit one value a column, keeping the fixed columns

    by_length weighs each net by the inverse of its length, so that the fitted
    sums equal the extracted ones.
    """
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    if fixed:
        target = target - matrix[:, list(fixed)] @ numpy.array(list(fixed.values()))
    free = [column for column in range(matrix.shape[1]) if column not in fixed]
    if by_length:
        weighted = matrix[:, free] / numpy.maximum(matrix.sum(axis=1), 1e-3)[:, None]
        solution = numpy.linalg.solve(weighted.T @ matrix[:, free], weighted.T @ target)
    else:
        solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
    values = dict(zip(free, solution))
    values.update(fixed)
    return [float(values[column]) for column in range(matrix.shape[1])]


def net_class(net):
    if net["clock"]:
        return "clock"
    total = sum(net["length"].values())
    if total > 0 and net["length"].get("M7", 0.0) / total > 0.3:
        return "signal, mostly M7"
    for low, high, name in LENGTH_CLASSES:
        if low <= total < high:
            return name
    return LENGTH_CLASSES[-1][2]


def percent(estimate, extracted):
    return 100.0 * (estimate - extracted) / extracted if extracted else float("nan")


def class_table(names, routing, extracted, estimate, predicted):
    """Estimate against extraction by net class, with the fit's own figures"""
    order = ["signal, under 5 um", "signal, 5 to 20 um", "signal, 20 to 100 um", "signal, 100 um and over",
             "signal, mostly M7", "clock"]
    groups = defaultdict(list)
    for name in names:
        groups[net_class(routing[name])].append(name)
    lines = [f"{'class':24} {'nets':>6} {'routed um':>10} {'C est fF':>10} {'C ext fF':>10} {'C err':>7} "
             f"{'C fit':>7} {'R est k':>9} {'R ext k':>9} {'R err':>7} {'R fit':>7}"]
    for key in order + ["all"]:
        members = names if key == "all" else groups.get(key, [])
        if not members:
            continue
        length = sum(sum(routing[name]["length"].values()) for name in members)
        sums = [sum(source[name][index] for name in members)
                for source, index in ((estimate, 0), (extracted, 0), (estimate, 2), (extracted, 2))]
        fitted = [sum(predicted[name][index] for name in members if name in predicted) for index in (0, 1)]
        has_fit = any(name in predicted for name in members)
        lines.append(f"{key:24} {len(members):6d} {length:10.0f} {sums[0]:10.0f} {sums[1]:10.0f} "
                     f"{percent(sums[0], sums[1]):+6.1f}% "
                     + (f"{percent(fitted[0], sums[1]):+6.1f}% " if has_fit else f"{'':>7} ")
                     + f"{sums[2]:9.0f} {sums[3]:9.0f} {percent(sums[2], sums[3]):+6.1f}% "
                     + (f"{percent(fitted[1], sums[3]):+6.1f}%" if has_fit else ""))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--spef", required=True, help="its extraction, as the correlation check wrote it")
    parser.add_argument("--estimate", help="the placement estimate that the check wrote beside the extraction")
    parser.add_argument("--wire-values", help="the wire values of that estimate, as the check wrote them")
    parser.add_argument("--present", required=True, help="the kit's set_layer_rc lines")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spef = Path(args.spef)
    wire_path = Path(args.wire_values or spef.with_name(f"{args.level}.wire_rc.txt"))
    for path in (Path(args.def_file), spef, Path(args.present), wire_path):
        if not path.exists():
            print(f"fit: {path} is missing")
            print("fit: FAIL")
            return 1
    wire_values = read_wire_values(wire_path)
    if "signal" not in wire_values or "corner" not in wire_values:
        print(f"fit: FAIL {wire_path} gives no signal wire values")
        return 1
    estimate_path = Path(args.estimate or spef.with_name(f"{args.level}.estimate_{wire_values['corner']}.spef"))
    if not estimate_path.exists():
        print(f"fit: {estimate_path} is missing")
        print("fit: FAIL")
        return 1

    present, present_vias = read_present(args.present)
    print(f"fit: reading {args.def_file}")
    routing = read_routing(args.def_file)
    print(f"fit: reading {spef}")
    extracted = read_spef(spef)
    print(f"fit: reading {estimate_path}")
    estimate = read_spef(estimate_path)
    layers = sorted(present, key=lambda name: int(name[1:]))
    cuts = sorted(present_vias, key=lambda name: int(name[1:]))

    # Pair routed nets with their extraction and estimate
    names = [name for name in routing if name in extracted and name in estimate
             and sum(routing[name]["length"].values()) > 0]
    print(f"fit: {len(names)} routed nets, {len(routing) - len(names)} without extraction, estimate or wire")
    if len(names) < 100 or len(names) < MINIMUM_PAIRED * len(routing):
        print("fit: FAIL too few nets pair up, so the extraction is not of this layout")
        return 1

    # Fit capacitance per um of each routing layer on the clock nets
    # The placement estimate prices clock nets by the layers they route on and
    # signal nets by the signal wire values alone. Values fitted on all nets
    # made the estimated clock tree slow, because clock wires see less
    # coupling than the dense signal wiring.
    rows = [[routing[name]["length"].get(layer, 0.0) for layer in layers] for name in names]
    totals = numpy.array(rows).sum(axis=0)
    share = totals / totals.sum()
    kept = {column for column in range(len(layers)) if share[column] < MINIMUM_SHARE}
    for column, layer in enumerate(layers):
        print(f"fit: {layer} carries {totals[column]:.0f} um ({100 * share[column]:.1f}%)")
    clocks = [index for index, name in enumerate(names) if routing[name]["clock"]]
    clock_rows = [rows[index] for index in clocks]
    clock_totals = numpy.array(clock_rows).sum(axis=0) if clocks else numpy.zeros(len(layers))
    clock_kept = {column for column in range(len(layers))
                  if clock_totals[column] < MINIMUM_SHARE * max(clock_totals.sum(), 1.0)}
    print(f"fit: {len(clocks)} clock nets, {clock_totals.sum():.0f} um")
    if len(clocks) < 100:
        print("fit: FAIL too few clock nets to fit")
        return 1
    capacitance = least_squares(clock_rows, [extracted[names[index]][0] for index in clocks],
                                {column: present[layers[column]][1] for column in clock_kept}, by_length=True)

    # Fit resistance per um of each layer and per cut of each via on all nets
    # Vias that the layout hardly uses keep their present values.
    via_rows = [[routing[name]["cuts"].get(cut, 0) for cut in cuts] for name in names]
    via_totals = numpy.array(via_rows).sum(axis=0)
    fixed = {column: present[layers[column]][0] for column in kept}
    for column, cut in enumerate(cuts):
        if via_totals[column] < MINIMUM_SHARE * via_totals.sum():
            fixed[len(layers) + column] = present_vias[cut]
    resistance_all = least_squares([row + via_row for row, via_row in zip(rows, via_rows)],
                                   [extracted[name][2] for name in names], fixed)
    resistance = resistance_all[:len(layers)]
    via_resistance = resistance_all[len(layers):]

    # Fit the wire values of the placement estimate on signal nets
    # The estimate prices a signal net by its estimated length alone, with the
    # V1 and V2 stack on each pin. The ratio of sums makes the fitted totals
    # equal the extracted ones.
    signal_resistance, signal_capacitance = wire_values["signal"]
    signals = [name for name in names if not routing[name]["clock"] and estimate[name][1] > 0]
    estimated_length = numpy.array([estimate[name][1] / signal_capacitance for name in signals])
    pins = numpy.array([routing[name]["pins"] for name in signals], dtype=float)
    pin_stack = sum(via_resistance[cuts.index(cut)] for cut in PIN_VIAS)
    wire_capacitance = sum(extracted[name][0] for name in signals) / estimated_length.sum()
    wire_resistance = (sum(extracted[name][2] for name in signals) - pin_stack * pins.sum()) / estimated_length.sum()
    print(f"fit: {len(signals)} signal nets, estimated {estimated_length.sum():.0f} um, "
          f"routed {sum(sum(routing[name]['length'].values()) for name in signals):.0f} um")

    # Reject a fit that is not physical
    failures = 0
    for column, layer in enumerate(layers):
        if capacitance[column] <= 0 or resistance[column] <= 0:
            print(f"fit: FAIL {layer} fits to R {resistance[column]:.4g} C {capacitance[column]:.4g}")
            failures += 1
    for column, cut in enumerate(cuts):
        if via_resistance[column] <= 0:
            print(f"fit: FAIL {cut} fits to R {via_resistance[column]:.4g}")
            failures += 1
    for name, value in (("signal capacitance", wire_capacitance), ("signal resistance", wire_resistance)):
        if value <= 0:
            print(f"fit: FAIL {name} fits to {value:.4g}")
            failures += 1
    if failures:
        print("fit: FAIL")
        return 1

    # Compare estimate, extraction and fit by net class
    predicted = {}
    for index, name in enumerate(signals):
        predicted[name] = (estimated_length[index] * wire_capacitance,
                           estimated_length[index] * wire_resistance + pin_stack * pins[index])
    for index in clocks:
        name = names[index]
        predicted[name] = (float(numpy.array(rows[index]) @ numpy.array(capacitance)),
                           float(numpy.array(rows[index] + via_rows[index]) @ numpy.array(resistance_all)))
    for line in class_table(names, routing, extracted, estimate, predicted):
        print(f"fit: {line}")

    print(f"fit: {'layer':6} {'R now':>10} {'R fitted':>10} {'C now':>10} {'C fitted':>10}")
    for column, layer in enumerate(layers):
        note = " (R kept)" if column in kept else ""
        note += " (C kept)" if column in clock_kept else ""
        print(f"fit: {layer:6} {present[layer][0]:10.4g} {resistance[column]:10.4g} "
              f"{present[layer][1]:10.4g} {capacitance[column]:10.4g}{note}")
    for column, cut in enumerate(cuts):
        note = " (kept)" if len(layers) + column in fixed else ""
        print(f"fit: {cut:6} {present_vias[cut]:10.4g} {via_resistance[column]:10.4g}{note}")
    print(f"fit: signal wire now R {signal_resistance:.4g} C {signal_capacitance:.4g}, "
          f"fitted R {wire_resistance:.4g} C {wire_capacitance:.4g}")

    # Write the fitted file
    sources = [f"{Path(path).parent.name}/{Path(path).name}" for path in (args.def_file, spef, estimate_path)]
    lines = [f"# Generated by scripts/checks/fit_layer_rc.py from the extraction of {args.level}; do not edit",
             f"# make check-rc-{args.level}, then make rc-fit-{args.level}, from {sources[0]}, {sources[1]} and {sources[2]}",
             "# Units are kohm and fF per um, as in the cell libraries.",
             "",
             f"# Set the routing layers, capacitance from the {len(clocks)} clock nets",
             f"# and resistance from all {len(names)} routed nets"]
    for column, layer in enumerate(layers):
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[column]:.5E} "
                     f"-capacitance {capacitance[column]:.5E}")
    lines += ["", "# Set the vias"]
    for column, cut in enumerate(cuts):
        lines.append(f"set_layer_rc -via {cut} -resistance {via_resistance[column]:.5E}")
    lines += ["",
              "# Set the placement estimate",
              "# The signal values are per um of estimated length, so they take in",
              "# detours, the mix of layers and the coupling of the routed nets.",
              f"set_wire_rc -signal -resistance {wire_resistance:.5E} -capacitance {wire_capacitance:.5E}",
              "set_wire_rc -clock -layer $cts_clock_layer"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"fit: wrote {args.out}")
    print("fit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

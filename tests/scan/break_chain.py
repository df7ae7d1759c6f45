#!/usr/bin/env python3
"""Broken scan chain netlists"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "checks"))
import scan_shift  # noqa: E402

FAULTS = ("cut", "scan-enable-open", "stuck", "falling-edge")


def flop_span(text, name):
    """Start and end of a cell instance in the netlist text."""
    escaped = re.escape(name)
    match = re.search(rf"^[ \t]*\w+\s+(?:\\{escaped}\s|{escaped})\s*\(", text, re.M)
    if not match:
        return None
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(instance, pin, net):
    updated, count = re.subn(rf"\.{pin}\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)", f".{pin}({net})", instance)
    if count != 1:
        raise SystemExit(f"break_chain: pin {pin} not found once in {instance.split('(')[0].strip()}")
    return updated


def pin_net(instance, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", instance)
    return match.group(1).strip() + (" " if match.group(1).startswith("\\") else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose module holds the flop")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="append", nargs=3, metavar=("KIND", "CHAIN", "POSITION"), required=True,
                        help=f"KIND is one of {', '.join(FAULTS)}; POSITION counts flops from scan_in")
    args = parser.parse_args()

    # Trace the module's own chains
    modules = scan_shift.read_netlist([args.netlist])
    nets, cells = scan_shift.flatten(modules, args.module)
    ports = scan_shift.expand_bits(modules[args.module]["ports"])
    results, _ = scan_shift.trace_chains(ports, nets, cells, scan_shift.scan_width(modules[args.module]["ports"]))
    text = Path(args.netlist).read_text()

    for kind, chain, position in args.fault:
        chain, position = int(chain), int(position)
        if kind not in FAULTS:
            raise SystemExit(f"break_chain: unknown fault {kind}")
        flops = results[chain]["flops"]
        if position >= len(flops):
            raise SystemExit(f"break_chain: chain {chain} has {len(flops)} flops")
        name = flops[position]
        span = flop_span(text, name)
        if span is None:
            raise SystemExit(f"break_chain: {name} is not in {args.netlist}")
        instance = text[span[0]:span[1]]

        # Edit the flop's pins for the fault
        prefix = ""
        if kind == "cut":
            instance = set_pin(instance, "SI", "")
        elif kind == "scan-enable-open":
            instance = set_pin(instance, "SE", "")
        elif kind == "stuck":
            instance = set_pin(set_pin(instance, "SE", "1'b0"), "D", "1'b0")
        else:
            clock = f"scan_fault_clock_{chain}_{position}"
            prefix = (f" wire {clock};\n INVx1_ASAP7_75t_R scan_fault_inverter_{chain}_{position} "
                      f"(.A({pin_net(instance, 'CLK')}), .Y({clock}));\n")
            instance = set_pin(instance, "CLK", clock)
        text = text[:span[0]] + prefix + instance + text[span[1]:]
        print(f"break_chain: {kind} at flop {position} of chain {chain} ({len(flops)} flops), {name}")

    header = f"// {Path(args.netlist).name} with broken scan chains, written by tests/scan/break_chain.py\n"
    Path(args.out).write_text(header + text)
    print(f"break_chain: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

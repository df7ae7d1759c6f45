#!/usr/bin/env python3
"""Netlist for the equivalence check"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[], help="output ports that the source leaves unconnected")
    parser.add_argument("--remove-cells", nargs="*", default=[], help="cell masters without logic, such as taps")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Rebuild the module header without the removed ports
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        sys.exit(f"equiv: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in args.remove_port if name not in ports]
    if missing:
        sys.exit(f"equiv: {args.netlist} has no port {' '.join(missing)}")
    kept_ports = [port for port in ports if port not in args.remove_port]
    text = text[:header.start()] + f"module {header.group(1)} (" + ",\n    ".join(kept_ports) + ");" + text[header.end():]

    # Turn removed ports into wires and drop logic-free cells
    kept = []
    dropped_cells = 0
    for line in text.splitlines():
        declaration = re.match(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;.*)$", line)
        if declaration and declaration.group(3) in args.remove_port:
            line = declaration.group(1) + "wire" + declaration.group(2)
        cell = re.match(r"^\s*(\S+)\s+\S+\s*\(\s*\);\s*$", line)
        if cell and cell.group(1) in args.remove_cells:
            dropped_cells += 1
            continue
        kept.append(line)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"equiv: {args.out} without ports {' '.join(args.remove_port) or 'none'} and {dropped_cells} cells without logic")


if __name__ == "__main__":
    main()

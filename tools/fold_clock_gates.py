#!/usr/bin/env python3
"""Clock gate copies folded into their gates"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COPY = re.compile(r"^(.*)_split\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-pin", default="GCLK", help="output pin of the clock gate cells")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the clock gates and their copies
    # Placement names a copy after its gate, <gate>_split<n>.
    gates = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if args.gate_pin in pins:
            gates[match.group(2).strip()] = (match, pins[args.gate_pin])
    copies = {name: gate for name, gate in gates.items() if COPY.match(name)}

    # Hang every load of a copy on the gate it was copied from
    renamed = {}
    spans = []
    for name, (match, net) in copies.items():
        original = COPY.match(name).group(1)
        if original not in gates:
            sys.exit(f"equiv: {name} is a copy of {original}, which the netlist lacks")
        renamed[net] = gates[original][1]
        spans.append(match.span())
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    for copy_net, net in renamed.items():
        name = re.escape(copy_net)
        text = re.sub(rf"^\s*wire\s+{name}\s*;[ \t]*\n", "", text, flags=re.MULTILINE)
        connection = f"({net} )" if net.startswith("\\") else f"({net})"
        text = re.sub(rf"\(\s*{name}\s*\)", lambda _: connection, text)
        left = re.search(rf"(?<![\w$\\]){name}(?![\w$])", text)
        if left:
            line = text.count("\n", 0, left.start()) + 1
            sys.exit(f"equiv: {copy_net} is still used on line {line} of the folded netlist")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    folded_gates = len({COPY.match(name).group(1) for name in copies})
    print(f"equiv: {len(copies)} clock gate copies folded into {folded_gates} gates")


if __name__ == "__main__":
    main()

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
    parser.add_argument("--tied", required=True, help="the netlist with each copy's enables on its gate's nets")
    parser.add_argument("--gate-pin", default="GCLK", help="output pin of the clock gate cells")
    parser.add_argument("--enable-pins", default="ENA,SE", help="input pins that a copy takes from its gate")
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

    # Tie each copy's enables to its gate's nets
    # Timing repair buffers or restructures a copy's enable after the split.
    # The search pairs a copy with its gate only where both read one net, so
    # the tied netlist is proved against the real one register by register,
    # and against the folded one with copies allowed.
    enable_pins = args.enable_pins.split(",")
    edits = []
    for name, (match, _) in copies.items():
        original = COPY.match(name).group(1)
        if original not in gates:
            sys.exit(f"equiv: {name} is a copy of {original}, which the netlist lacks")
        gate_pins = dict(PIN.findall(gates[original][0].group(3)))
        body = match.group(3)
        for pin in enable_pins:
            if pin not in gate_pins:
                sys.exit(f"equiv: {original} has no pin {pin}")
            body, count = re.subn(rf"\.{pin}\(([^()]*)\)", lambda _: f".{pin}({gate_pins[pin]})", body)
            if count != 1:
                sys.exit(f"equiv: {name} has {count} pins {pin}")
        edits.append((match.start(3), match.end(3), body))
    tied = text
    for start, end, body in sorted(edits, reverse=True):
        tied = tied[:start] + body + tied[end:]
    Path(args.tied).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tied).write_text(tied)

    # Hang every load of a copy on the gate it was copied from
    renamed = {}
    spans = []
    for name, (match, net) in copies.items():
        original = COPY.match(name).group(1)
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

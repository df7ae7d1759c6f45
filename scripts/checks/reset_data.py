#!/usr/bin/env python3
"""Reset-as-data check"""

import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
from collections import deque
from pathlib import Path

KIT_LOGIC = [
    "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
]
KIT_SEQUENTIAL = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"]

# Clock gate cells and what each input pin is
CLOCK_GATES = {"ICGx2_ASAP7_75t_L": {"ENA": "clock-gate enable", "SE": "clock-gate test enable", "CLK": "clock"}}

# Generic gates: input pins and function
GATES = {
    "$_BUF_": (["A"], lambda a: a),
    "$_NOT_": (["A"], lambda a: 1 - a),
    "$_AND_": (["A", "B"], lambda a, b: a & b),
    "$_NAND_": (["A", "B"], lambda a, b: 1 - (a & b)),
    "$_OR_": (["A", "B"], lambda a, b: a | b),
    "$_NOR_": (["A", "B"], lambda a, b: 1 - (a | b)),
    "$_XOR_": (["A", "B"], lambda a, b: a ^ b),
    "$_XNOR_": (["A", "B"], lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (["A", "B"], lambda a, b: a & (1 - b)),
    "$_ORNOT_": (["A", "B"], lambda a, b: a | (1 - b)),
    "$_MUX_": (["A", "B", "S"], lambda a, b, s: b if s else a),
    "$_NMUX_": (["A", "B", "S"], lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": (["A", "B", "C"], lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": (["A", "B", "C"], lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": (["A", "B", "C", "D"], lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": (["A", "B", "C", "D"], lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}


def flop_pins(cell_type):
    """Role of each input pin of a generic flip-flop or latch, or None for any other cell"""
    if re.match(r"^\$_S?DFFC?E?_", cell_type) or re.match(r"^\$_DFFSRE?_", cell_type):
        roles = {"C": "clock", "D": "data", "E": "enable", "S": "asynchronous"}
        roles["R"] = "synchronous reset" if cell_type.startswith("$_SDFF") else "asynchronous"
        return roles
    if cell_type.startswith("$_ALDFF"):
        return {"C": "clock", "D": "data", "E": "enable", "L": "asynchronous", "AD": "asynchronous"}
    if cell_type.startswith(("$_DLATCH", "$_SR_")):
        return {"E": "latch enable", "D": "latch data", "R": "asynchronous", "S": "asynchronous"}
    return None


def ordered_sources(entries):
    files = []
    for entry in entries:
        files += sorted(Path(entry).glob("*.sv")) if Path(entry).is_dir() else [Path(entry)]
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    packages.sort(key=lambda path: path.name != "ssu_pkg.sv")
    modules = [path for path in files if not path.name.endswith("_pkg.sv")]
    return packages + modules


def elaborate(files, top, blackboxes, kit, macros, work, yosys):
    """Elaborate and flatten the design into generic gates, and list the flattened port names"""
    libraries = [kit / name for name in KIT_LOGIC + KIT_SEQUENTIAL + macros]
    missing = [str(path) for path in libraries + files if not Path(path).exists()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")

    # Write the synthesis script
    netlist = work / f"{top}.json"
    hierarchy = work / f"{top}.hierarchy.json"
    options = "".join(f" --blackboxed-module {name}" for name in blackboxes)
    lines = [f"read_liberty -ignore_miss_func {kit / name}" for name in KIT_LOGIC]
    lines += [f"read_liberty -lib {kit / name}" for name in KIT_SEQUENTIAL + macros]
    lines += [
        f"read_slang --keep-hierarchy --top {top}{options} " + " ".join(str(Path(path).resolve()) for path in files),
        f"hierarchy -top {top}",
        "proc",
        f"write_json {hierarchy}",
        "flatten",
        "memory -nomap",
        "memory_map",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "techmap",
        f"write_json {netlist}",
    ]
    script = work / f"{top}.ys"
    script.write_text("\n".join(lines) + "\n")

    # Run it
    log = work / f"{top}.yosys.log"
    for stale in (netlist, hierarchy):
        stale.unlink(missing_ok=True)
    result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script)], cwd=work, stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.exists():
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()][:5] if log.exists() else []
        raise RuntimeError(f"elaboration failed with exit {result.returncode}, log in {log}: " + " | ".join(errors))
    return json.loads(netlist.read_text()), port_aliases(json.loads(hierarchy.read_text()), top)


def port_aliases(design, top):
    """Flattened names of submodule ports, which only repeat a net declared elsewhere"""
    aliases = set()
    pending = [("", top)]
    while pending:
        path, module_name = pending.pop()
        module = design["modules"].get(module_name)
        if module is None:
            continue
        if path:
            aliases.update(f"{path}{port}" for port in module["ports"])
        for cell_name, cell in module["cells"].items():
            if cell["type"] in design["modules"]:
                pending.append((f"{path}{cell_name}.", cell["type"]))
    return aliases


class Netlist:
    """Bit-level view of the flattened top"""

    def __init__(self, design, top, aliases):
        if top not in design["modules"]:
            raise RuntimeError(f"{top} is not in the elaborated design")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Pick one name for every bit
        # Prefer the deepest declared name, else the port nearest the top.
        self.names = {}
        for name, net in module["netnames"].items():
            alias = name in aliases
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                depth = name.count(".")
                rank = (name.startswith("$"), alias, depth if alias else -depth, len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        # Index the loads of every bit
        self.loads = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    continue
                for bit in bits:
                    if not isinstance(bit, str):
                        self.loads.setdefault(bit, []).append((cell_name, pin))

    def name(self, bit):
        return self.names.get(bit, (None, f"net {bit}"))[1]

    def port_bits(self, direction):
        bits = {}
        for port, info in self.ports.items():
            if info["direction"] == direction:
                for index, bit in enumerate(info["bits"]):
                    if not isinstance(bit, str):
                        bits[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
        return bits


def constant_of(bit, values):
    if bit in ("0", "1"):
        return int(bit)
    if isinstance(bit, str):
        return None
    return values.get(bit)


def constant_nets(netlist, held):
    """Carry the held inputs and the constant bits through the gates"""
    values = {}
    for bit, label in netlist.port_bits("input").items():
        if label.split("[")[0] in held:
            values[bit] = held[label.split("[")[0]]
    changed = True
    while changed:
        changed = False
        for cell in netlist.cells.values():
            if cell["type"] not in GATES:
                continue
            output = cell["connections"]["Y"][0]
            if output in values:
                continue
            pins, function = GATES[cell["type"]]
            known = [constant_of(cell["connections"][pin][0], values) for pin in pins]
            free = [index for index, value in enumerate(known) if value is None]
            results = set()
            for trial in itertools.product((0, 1), repeat=len(free)):
                arguments = list(known)
                for index, value in zip(free, trial):
                    arguments[index] = value
                results.add(function(*arguments))
            if len(results) == 1:
                values[output] = results.pop()
                changed = True
    return values


def gate_effect(cell, pin, values):
    """How a gate passes one input to its output: blocked, as a buffer, or through logic"""
    pins, function = GATES[cell["type"]]
    known = [constant_of(cell["connections"][name][0], values) for name in pins]
    position = pins.index(pin)
    others = [index for index, value in enumerate(known) if value is None and index != position]
    depends = False
    for trial in itertools.product((0, 1), repeat=len(others)):
        arguments = list(known)
        for index, value in zip(others, trial):
            arguments[index] = value
        arguments[position] = 0
        low = function(*arguments)
        arguments[position] = 1
        high = function(*arguments)
        if low != high:
            depends = True
            if not others and (low, high) == (0, 1):
                return "buffer"
    return "logic" if depends else "blocked"


def walk(netlist, start, values):
    """Search the gates forward from one bit, and yield every load that is not a gate"""
    outputs = netlist.port_bits("output")
    seen = {(start, False)}
    queue = deque([(start, False, [start])])
    while queue:
        bit, through_logic, path = queue.popleft()
        if bit in outputs:
            yield None, outputs[bit], through_logic, path
        for cell_name, pin in netlist.loads.get(bit, []):
            cell = netlist.cells[cell_name]
            if cell["type"] not in GATES:
                yield cell_name, pin, through_logic, path
                continue
            effect = gate_effect(cell, pin, values)
            if effect == "blocked":
                continue
            state = (cell["connections"]["Y"][0], through_logic or effect == "logic")
            if state not in seen:
                seen.add(state)
                queue.append((state[0], state[1], path + [state[0]]))


def trace(netlist, held, reset_pins):
    """Follow every asynchronously asserted reset to its loads"""
    values = constant_nets(netlist, held)
    inputs = netlist.port_bits("input")

    # Sort the cells
    unknown = set()
    cleared = set()
    for cell_name, cell in netlist.cells.items():
        roles = flop_pins(cell["type"])
        if roles is not None:
            for pin, bits in cell["connections"].items():
                if roles.get(pin) == "asynchronous" and any(constant_of(bit, values) is None for bit in bits):
                    cleared.add(cell_name)
        elif cell["type"].startswith("$") and cell["type"] not in GATES:
            unknown.add(cell["type"])
    if unknown:
        raise RuntimeError(f"cells of unknown function: {', '.join(sorted(unknown))}")

    # Reset sources: the named pins, any other input that reaches a clear, and every cleared stage
    sources = {}
    for cell_name in cleared:
        for bit in netlist.cells[cell_name]["connections"]["Q"]:
            sources[bit] = "stage"
    clearing_pins = set()
    for bit, label in inputs.items():
        base = label.split("[")[0]
        if base in held:
            continue
        for cell_name, pin, _, _ in walk(netlist, bit, values):
            roles = flop_pins(netlist.cells[cell_name]["type"]) if cell_name else None
            if roles and roles.get(pin) == "asynchronous":
                clearing_pins.add(base)
                sources[bit] = "pin"
                break
        if base in reset_pins:
            sources[bit] = "pin"

    # Judge every load that a reset reaches
    offences = {}
    captures = {}
    for source in sources:
        for cell_name, pin, through_logic, path in walk(netlist, source, values):
            if cell_name is None:
                offences.setdefault((pin, "chip output"), []).append(path)
                continue
            cell = netlist.cells[cell_name]
            roles = flop_pins(cell["type"])
            if roles is None:
                what = CLOCK_GATES.get(cell["type"], {}).get(pin, f"input {pin} of {cell['type']}")
                offences.setdefault((cell_name, what), []).append(path)
                continue
            role = roles.get(pin, pin)
            if role == "asynchronous":
                continue
            target = netlist.name(cell["connections"]["Q"][0])
            if role == "data" and not through_logic:
                # A reset synchronizer's own stage, or a register of the synchronized reset
                if cell_name not in cleared:
                    captures.setdefault(target, set()).add(netlist.name(source))
                continue
            what = f"{role} through logic" if role == "data" else role
            offences.setdefault((target, what), []).append(path)
    return sources, clearing_pins, offences, captures


def bus(label):
    """Drop the bit index, so that a bus is reported once"""
    return re.sub(r"\[\d+\]$", "", label)


def describe(netlist, path):
    """Name a path by its named nets"""
    labels = []
    for bit in path:
        label = netlist.name(bit)
        if label.startswith(("net ", "$")) or (labels and labels[-1] == label):
            continue
        labels.append(label)
    return " -> ".join(labels)


def check(files, top, blackboxes, kit, macros, work, yosys, held, reset_pins, prefix):
    """Check one design and return its failures"""
    print(f"{prefix}: elaborating {top} from {len(files)} files")
    design, aliases = elaborate(files, top, blackboxes, kit, macros, work, yosys)
    netlist = Netlist(design, top, aliases)
    print(f"{prefix}: {len(netlist.cells)} cells, with " + ", ".join(f"{name} held at {value}" for name, value in held.items()))
    sources, clearing_pins, offences, captures = trace(netlist, held, reset_pins)
    stages = sum(1 for origin in sources.values() if origin == "stage")
    print(f"{prefix}: reset pins {', '.join(sorted(clearing_pins)) or 'none'}; {stages} asynchronously cleared flip-flops")

    # Require the named pins
    failures = []
    ports = {bus(label) for label in netlist.port_bits("input").values()}
    for pin in reset_pins:
        if pin not in ports:
            failures.append(f"reset pin {pin} is not an input of {top}")
        elif pin not in clearing_pins:
            failures.append(f"reset pin {pin} reaches no asynchronous clear")
    if not stages:
        failures.append("no asynchronously cleared flip-flop, so no reset synchronizer was checked")

    # List the registers of the synchronized resets
    registers = {}
    for target, origins in captures.items():
        registers.setdefault(bus(target), set()).update(bus(origin) for origin in origins)
    for target in sorted(registers):
        print(f"{prefix}: register {target} takes {', '.join(sorted(registers[target]))} on D")

    # Report each offending register, gate or port once
    grouped = {}
    for (target, what), paths in offences.items():
        entry = grouped.setdefault((bus(target), what), {"bits": 0, "path": paths[0]})
        entry["bits"] += 1
    for (target, what), entry in sorted(grouped.items()):
        bits = f" ({entry['bits']} bits)" if entry["bits"] > 1 else ""
        failures.append(f"{what} of {target}{bits}: {describe(netlist, entry['path'])}")
    return failures


BAD_PORT = """// Reset used as data
module bad_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic empty,
  input  logic [7:0] data,
  output logic valid_q,
  output logic seen_q,
  output logic [7:0] data_q
);
  logic reset_n;
  logic active;
  logic load;
  logic data_clk;
  reset_sync u_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sync_rst_n(reset_n));
  always_ff @(posedge clk) active <= reset_n;
  assign load = active & reset_n & ~empty;
  always_ff @(posedge clk) valid_q <= load;
  always_ff @(posedge clk) seen_q <= rst_n | empty;
  clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(data_clk));
  always_ff @(posedge data_clk) data_q <= data;
endmodule
"""

GOOD_PORT = """// Reset registered before use
module good_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic empty,
  input  logic [7:0] data,
  output logic valid_q,
  output logic [7:0] data_q
);
  logic reset_n;
  logic active;
  logic load;
  logic data_clk;
  reset_sync u_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sync_rst_n(reset_n));
  always_ff @(posedge clk) active <= reset_n;
  assign load = active & ~empty;
  always_ff @(posedge clk) valid_q <= load;
  clock_gate u_gate (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(data_clk));
  always_ff @(posedge data_clk) data_q <= data;
endmodule
"""

# Each self-test port with the failures it must give, by their start
SELF_TESTS = [
    ("bad_port", BAD_PORT, ["clock-gate enable of u_gate.u_icg:", "data through logic of seen_q: rst_n",
                            "data through logic of valid_q: u_sync.stage2"]),
    ("good_port", GOOD_PORT, []),
]


def self_test(common, kit, work, yosys, held):
    """Check a small port with the fault and the same port without it"""
    problems = []
    for top, text, expected in SELF_TESTS:
        source = work / f"{top}.sv"
        source.write_text(text)
        prefix = f"reset_data: self-test {top}"
        found = check(ordered_sources([common]) + [source], top, [], kit, [], work, yosys, held, ["rst_n"], prefix)
        for line in found:
            print(f"{prefix}: {line}")
        missing = [start for start in expected if not any(line.startswith(start) for line in found)]
        problems += [f"{top} did not report '{start}'" for start in missing]
        if len(found) != len(expected):
            problems.append(f"{top} gave {len(found)} failures, {len(expected)} expected")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL folders and files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened blocks, read as black boxes")
    parser.add_argument("--kit", required=True, help="the kit's Liberty folder")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty files of the SRAMs in the kit's folder")
    parser.add_argument("--reset-pins", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_mode=0", "scan_en=0"], help="inputs held constant, NAME=VALUE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--self-test", action="store_true", help="first check a faulty and a correct port")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(args.kit)
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        held[name] = int(value)
    if shutil.which(args.yosys) is None:
        print(f"reset_data: {args.yosys} is not installed")
        print("reset_data: FAIL")
        return 1

    try:
        # Show that a known fault is found
        if args.self_test:
            common = next((Path(entry) for entry in args.rtl if Path(entry).name == "common"), None)
            if common is None:
                raise RuntimeError("the self-test needs the common RTL folder among --rtl")
            problems = self_test(common, kit, work, args.yosys, held)
            for line in problems:
                print(f"reset_data: self-test {line}")
            if problems:
                print("reset_data: FAIL in the self-test")
                return 1
            print("reset_data: self-test passed")

        # Check the design
        failures = check(ordered_sources(args.rtl), args.top, args.blackbox, kit, args.macros, work, args.yosys, held,
                         args.reset_pins, "reset_data")
    except (RuntimeError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"reset_data: {type(error).__name__}: {error}")
        print("reset_data: FAIL")
        return 1

    for line in failures:
        print(f"reset_data: {line}")
    if failures:
        print(f"reset_data: FAIL with {len(failures)} findings")
        return 1
    print("reset_data: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

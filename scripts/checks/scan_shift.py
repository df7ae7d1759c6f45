#!/usr/bin/env python3
"""Scan shift simulation of a final netlist"""

import argparse
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

import numpy

REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
SCAN_PREFIX = "SDF"
EXTRA_CYCLES = 96
MINIMUM_COMPARED = 64
STREAMS = "scan_streams.txt"


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text


def name_token(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, _, body = match.groups()
            ports = {}
            for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
                for port in names.split(","):
                    port = name_token(port)
                    ports[port] = (direction, width.replace(" ", "") if width else "")
            instances = []
            aliases = []
            for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
                aliases.append((name_token(left), name_token(right)))
            for cell, instance, connections in re.findall(
                    r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);", body, re.S | re.M):
                if cell in ("input", "output", "inout", "wire", "assign"):
                    continue
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                    if net.strip():
                        pins[pin] = name_token(net)
                instances.append((cell, name_token(instance), pins))
            modules[name] = {"ports": ports, "instances": instances, "aliases": aliases}
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def expand_bits(ports):
    bits = []
    for port, (direction, width) in ports.items():
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits.append((f"{port}[{index}]", direction))
        else:
            bits.append((port, direction))
    return bits


def bit_names(expression, width):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    items = [item for item in expression.strip("{}").split(",")] if expression.startswith("{") else [expression]
    bits = []
    for item in items:
        item = name_token(item)
        match = re.match(r"(.+)\[(\d+):(\d+)\]$", item)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif width and not re.search(r"\[\d+\]$", item) and "'" not in item:
            high, low = width
            bits += [f"{item}[{index}]" for index in range(high, low - 1, -1)]
        else:
            bits.append(item)
    return bits


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, prefix):
        for left, right in modules[module]["aliases"]:
            nets.join(prefix + left, prefix + right)
        for cell, instance, pins in modules[module]["instances"]:
            full = prefix + instance
            if cell not in modules:
                cells.append((cell, full, {pin: prefix + net for pin, net in pins.items()}))
                continue

            # Join each bit of a block's port to the net outside it
            for pin, expression in pins.items():
                direction, width = modules[cell]["ports"].get(pin, ("inout", ""))
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    outside = bit_names(expression, None)
                    inside = [f"{pin}[{index}]" for index in range(high, low + (-1 if high >= low else 1),
                                                                   -1 if high >= low else 1)]
                    for inner, outer in zip(inside, outside):
                        if "'" not in outer:
                            nets.join(f"{full}/{inner}", prefix + outer)
                elif "'" not in expression:
                    nets.join(f"{full}/{pin}", prefix + name_token(expression))
            walk(cell, full + "/")

    walk(top, "")
    return nets, cells


def scan_width(ports):
    return sum(1 for name, _ in expand_bits(ports) if name.startswith("scan_in["))


def trace_chains(top_ports, nets, cells, chains):
    """Flops of each chain in shift order, with the polarity at its output."""
    loads = {}
    drivers = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            root = nets.find(net)
            if pin in ("QN", "Q", "Y"):
                drivers[(name, pin)] = root
            if (pin == "SI" and cell.startswith(SCAN_PREFIX)) or (pin == "A" and cell.startswith(REPEATERS)):
                loads.setdefault(root, []).append((cell, name, pin))

    port_names = {port for port, _ in top_ports}
    port_of = {}
    for port, _ in top_ports:
        port_of.setdefault(nets.find(port), []).append(port)

    def follow(root, inverted, depth=0):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found = []
        for port in port_of.get(root, []):
            found.append(("port", port, inverted))
        for cell, name, pin in loads.get(root, []):
            if pin == "SI":
                found.append(("flop", name, inverted))
            elif depth < 256:
                output = drivers.get((name, "Y"))
                if output is not None:
                    found += follow(output, inverted ^ cell.startswith(INVERTERS), depth + 1)
        return found

    results = []
    covered = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = []
        inverted = False
        fault = None
        if start not in port_names or end not in port_names:
            results.append({"chain": chain, "length": 0, "inverted": False, "flops": flops,
                            "fault": f"no {start if start not in port_names else end} port"})
            continue
        root = nets.find(start)
        while True:
            reached = [item for item in follow(root, inverted) if not (item[0] == "port" and item[1].startswith("scan_in"))]
            ports = [item for item in reached if item[0] == "port" and item[1] == end]
            next_flops = [item for item in reached if item[0] == "flop"]
            if ports and not next_flops:
                inverted = ports[0][2]
                break
            if len(next_flops) != 1:
                fault = f"{len(next_flops)} scan inputs after {len(flops)} flops"
                break
            _, name, inverted = next_flops[0]
            if name in covered:
                fault = f"loops at {name}"
                break
            covered.add(name)
            flops.append(name)

            # The scan flop drives only QN, the complement of what it holds
            inverted = not inverted
            root = drivers.get((name, "QN"))
            if root is None:
                fault = f"{name} has no QN net"
                break
        results.append({"chain": chain, "length": len(flops), "inverted": inverted, "flops": flops, "fault": fault})
    scan_flops = {name for cell, name, _ in cells if cell.startswith(SCAN_PREFIX)}
    return results, scan_flops - covered


def trace_level(modules, top, chains, label):
    """Trace one module's chains and print them; the count of faults comes back too."""
    nets, cells = flatten(modules, top)
    results, missed = trace_chains(expand_bits(modules[top]["ports"]), nets, cells, chains)
    faults = 0
    for result in results:
        polarity = "inverting" if result["inverted"] else "same polarity"
        print(f"scan: {label} chain {result['chain']} has {result['length']} flops, {polarity}"
              + (f", breaks: {result['fault']}" if result["fault"] else ""))
        faults += result["fault"] is not None
    scan_flops = sum(1 for cell, _, _ in cells if cell.startswith(SCAN_PREFIX))
    print(f"scan: {label} has {len(cells)} cells, {scan_flops} scan flops, {len(missed)} on no chain")
    if missed:
        print(f"scan: FAIL {len(missed)} scan flops of {label} on no chain, such as {sorted(missed)[0]}")
        faults += 1
    return results, cells, faults


def read_model_ports(model_dir):
    ports = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        if path.name in ("dff.v", "empty.v"):
            continue
        text = strip_comments(path.read_text())
        for name, header, body in re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions.get(port.strip(), "inout"))
                           for port in header.split(",") if port.strip()]
    return ports


def read_lef_pins(paths, wanted):
    stubs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and words[1] in wanted:
                macro = words[1]
                stubs[macro] = {}
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                stubs[macro][pin] = words[1].lower()
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return stubs


def physical_cells(paths):
    found = set()
    for path in paths:
        found |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s+\S+\s*\(\s*\)\s*;", Path(path).read_text(), re.M))
    return found


def write_cells(path, used, model_ports, lef_paths, kit_macros, physical):
    lines = ["// Name-mapped cell models, written for one scan run", ""]
    missing = []

    # Give taps and fill an empty module
    for cell in sorted(physical):
        lines += [f"module {cell};", "endmodule", ""]
    macros = [cell for cell in used if cell in kit_macros]
    for cell in sorted(set(used) - set(macros)):
        match = re.match(r"(.*_ASAP7_75t)_(L|SL|R)$", cell)
        if not match:
            missing.append(cell)
            continue
        model = f"{match.group(1)}_R"
        if model not in model_ports:
            missing.append(cell)
            continue
        if cell == model:
            continue
        ports = model_ports[model]
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {model} mapped ({connections});")
        lines.append("endmodule")
        lines.append("")

    # Stub the SRAMs, whose outputs take no part in shifting
    for macro, pins in read_lef_pins(lef_paths, set(macros)).items():
        buses = {}
        for pin, direction in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = buses.setdefault(base, [direction, -1])
            if index is not None:
                entry[1] = max(entry[1], index)
        declarations = []
        for base, (direction, high) in buses.items():
            if direction not in ("input", "output"):
                continue
            width = f" [{high}:0]" if high >= 0 else ""
            declarations.append(f"  {direction}{width} {base};")
        names = [base for base, (direction, _) in buses.items() if direction in ("input", "output")]
        lines.append(f"module {macro} ({', '.join(names)});")
        lines += declarations
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return missing


def write_chains(path, top, ports, results, clocks, cycles):
    chains = len(results)
    lines = [f"localparam int CHAINS = {chains};",
             f"localparam int CYCLES = {cycles};",
             f"localparam int MINIMUM_COMPARED = {MINIMUM_COMPARED};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(result["length"]) for result in results) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(result["inverted"])) for result in results) + "};",
             f'localparam string STREAMS = "{STREAMS}";',
             "logic [CHAINS-1:0] scan_in;",
             "wire [CHAINS-1:0] scan_out;",
             "",
             f"{top} dut ("]
    connections = []
    for port, (direction, width) in ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in clocks:
            connections.append(f"  .{port}(clock)")
        elif direction == "input" and port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            connections.append(f"  .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, folder, timeout, memory_kb):
    """Run the simulator in its own session and echo the testbench's progress."""
    def limit():
        if memory_kb:
            resource.setrlimit(resource.RLIMIT_AS, (memory_kb * 1024, memory_kb * 1024))

    start = time.monotonic()
    shown = 0
    log_path = folder / "sim.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, preexec_fn=limit)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            lines = log_path.read_text(errors="replace").splitlines()
            complete = len(lines) if pid else max(len(lines) - 1, 0)
            for line in lines[shown:complete]:
                if line.startswith("scan_tb:") and " chain " not in line:
                    print(line, flush=True)
            shown = max(shown, complete)
            if pid:
                break
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                _, status, usage = os.wait4(process.pid, 0)
                return None, time.monotonic() - start, usage.ru_maxrss
            time.sleep(5)
    return os.waitstatus_to_exitcode(status), time.monotonic() - start, usage.ru_maxrss


def read_streams(path, chains, cycles):
    """Bits sent and received a chain and a cycle; 2 stands for an unknown bit."""
    if not path.exists():
        return None, None
    codes = {"0": 0, "1": 1}
    sent = []
    received = []
    for line in path.read_text().split("\n"):
        words = line.split()
        if len(words) != 2 or len(words[0]) != chains or len(words[1]) != chains:
            continue
        sent.append([codes.get(bit, 2) for bit in reversed(words[0])])
        received.append([codes.get(bit, 2) for bit in reversed(words[1])])
    if len(sent) != cycles:
        return None, None
    return numpy.array(sent, dtype=numpy.int8).T, numpy.array(received, dtype=numpy.int8).T


def measure(sent, received):
    """Delay and polarity at which the received bits repeat the sent ones, or what went wrong."""
    cycles = len(received)
    unknown = numpy.flatnonzero(received == 2)
    if len(unknown) == cycles:
        return None, None, "unknown in every cycle"
    first = int(unknown[-1]) + 1 if len(unknown) else 0
    if cycles - first < MINIMUM_COMPARED:
        return None, None, f"{len(unknown)} unknown bits, the last at cycle {first - 1}"
    known = received[first:]
    if (known == known[0]).all():
        return None, None, f"stuck at {known[0]} from cycle {first}"
    for delay in range(first, cycles - MINIMUM_COMPARED + 1):
        reference = sent[:cycles - delay]
        segment = received[delay:]
        if (reference < 2).all() and (segment == reference).all():
            return delay, False, None
        if (reference < 2).all() and (segment == 1 - reference).all():
            return delay, True, None
    return None, None, f"no delay from {first} to {cycles - MINIMUM_COMPARED} repeats the bits sent"


def polarity(inverted):
    return "inverted" if inverted else "as sent"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk"])
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs for the SRAM stubs")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""),
                        help="the simulator's command, to which the file list and the top are added")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds of the simulation")
    parser.add_argument("--memory-kb", type=int, default=0, help="address space of the simulation, as ulimit -v")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + [args.testbench]:
        if not Path(path).exists():
            print(f"scan: {path} is missing")
            print(f"scan: FAIL {args.top}")
            return 1
    if not args.simulator:
        print("scan: no simulator command (SIM_RUN) is set")
        print(f"scan: FAIL {args.top}")
        return 1

    # Trace the chains through the netlist
    print(f"scan: reading {' '.join(args.netlist)}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"scan: module {args.top} is not in the netlist")
        print(f"scan: FAIL {args.top}")
        return 1
    faults = 0
    width = scan_width(modules[args.top]["ports"])
    if width != args.chains:
        print(f"scan: FAIL {args.top} has {width} scan inputs, {args.chains} chains expected")
        faults += 1
    results, cells, found = trace_level(modules, args.top, args.chains, args.top)
    faults += found
    if faults:
        print(f"scan: FAIL {args.top}, the chains cannot be simulated")
        return 1

    # Name the block instance that each chain passes through
    blocks = {name for cell, name, _ in modules[args.top]["instances"] if cell in modules}
    for result in results:
        result["blocks"] = sorted({flop.split("/", 1)[0] for flop in result["flops"]} & blocks)

    # Write the cell wrappers, the chain table and the file list
    used = {cell for cell, _, _ in cells}
    kit_macros = {Path(lef).stem for lef in args.lef}
    missing = write_cells(work / "cells.v", used, read_model_ports(args.models), args.lef, kit_macros,
                          physical_cells(args.netlist))
    if missing:
        print(f"scan: FAIL no model for {', '.join(sorted(missing)[:5])}")
        return 1
    cycles = max(result["length"] for result in results) + EXTRA_CYCLES
    write_chains(work / "scan_chains.svh", args.top, modules[args.top]["ports"], results, args.clocks, cycles)
    model_files = [str(path) for path in sorted(Path(args.models).glob("asap7sc7p5t_*.v"))]
    file_list = [f"+incdir+{work}"] + model_files + [str(work / "cells.v")] \
        + [str(Path(path).resolve()) for path in args.netlist] + [str(Path(args.testbench).resolve())]
    (work / "files.f").write_text("\n".join(file_list) + "\n")
    del modules, cells

    # Shift a pattern through every chain
    for stale in (STREAMS, "sim.log"):
        (work / stale).unlink(missing_ok=True)
    command = shlex.split(args.simulator) + ["-f", str(work / "files.f"), "--top", "scan_tb"]
    print(f"scan: simulating {args.chains} chains for {cycles} cycles in {work}", flush=True)
    status, seconds, peak = simulate(command, work, args.timeout, args.memory_kb)
    output = (work / "sim.log").read_text(errors="replace")
    print(f"scan: simulation took {seconds / 60:.1f} min, peak {peak / 1e6:.2f} GB resident")
    if status is None:
        print(f"scan: FAIL the simulation ran past {args.timeout} s")
        return 1
    sent, received = read_streams(work / STREAMS, args.chains, cycles)
    if sent is None:
        print(f"scan: simulator exit {status} without the streams of {cycles} cycles, log in {work / 'sim.log'}")
        print("\n".join(output.splitlines()[-15:]))
        print(f"scan: FAIL {args.top}")
        return 1

    # Measure every chain's length and polarity from what it delivered
    print(f"scan: {'chain':>5} {'block':>8} {'expected':>16} {'measured':>16}  verdict")
    failures = 0
    for result in results:
        delay, inverted, fault = measure(sent[result["chain"]], received[result["chain"]])
        expected = f"{result['length']} {polarity(result['inverted'])}"
        shown = "-" if delay is None else f"{delay} {polarity(inverted)}"
        if fault is None and (delay != result["length"] or inverted != result["inverted"]):
            fault = "differs from the trace"
        block = ",".join(result["blocks"]) or args.top
        print(f"scan: {result['chain']:>5} {block:>8} {expected:>16} {shown:>16}  {'FAIL, ' + fault if fault else 'PASS'}")
        failures += fault is not None

    # Hold the testbench's own comparison to the same verdict
    verdicts = [line for line in output.splitlines() if line.startswith(("scan_tb: PASS", "scan_tb: FAIL"))]
    testbench_passed = status == 0 and verdicts and verdicts[-1].startswith("scan_tb: PASS")
    if not testbench_passed:
        print(f"scan: simulator exit {status}, {verdicts[-1] if verdicts else 'no verdict'}, log in {work / 'sim.log'}")
    if failures or not testbench_passed:
        print(f"scan: FAIL {args.top}, {failures} of {args.chains} chains")
        return 1
    print(f"scan: PASS {args.top}, {args.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Build and run the engine unit bench"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
# the build folder: --build, else ENGINE_BUILD, else build/engine
BUILD = os.environ.get("ENGINE_BUILD") or os.path.join(ROOT, "build", "engine")
FILES = os.path.join(ROOT, "tests", "engine", "engine_tb.f")
CASES = "tests/cases/engine"

# vector sets: file prefix, expected file and whether the run must pass. The corrupted run has
# one bit of one result wrong and must fail; constant is the field A with results from the
# definition; saturated has every part 0x7FFF or 0x8000 and arbitrary 192-bit links.
SETS = {
    "vectors": ("", "expected.hex", True),
    "corrupted": ("", "expected_corrupted.hex", False),
    "constant": ("constant_", "constant_expected.hex", True),
    "saturated": ("saturated_", "saturated_expected.hex", True),
}


def set_plusargs(name):
    prefix, expected, _ = SETS[name]
    sites = os.path.join(CASES, prefix + "sites.hex")
    with open(os.path.join(ROOT, sites)) as handle:
        count = sum(1 for line in handle if line.strip() and not line.startswith("//"))
    return [f"+links={CASES}/{prefix}links.hex", f"+sites={sites}", f"+expected={CASES}/{expected}", f"+count={count}"]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def verilator(multipliers):
    folder = os.path.join(BUILD, f"verilator_m{multipliers}")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "engine_tb", f"-GMULTIPLIERS={multipliers}", "-f", FILES,
               "--Mdir", folder, "-o", "engine_tb"]
    code, text = run(command, os.path.join(BUILD, f"verilator_m{multipliers}.build.log"))
    if code != 0:
        return None, text
    return [os.path.join(folder, "engine_tb")], text


def simulator(multipliers, plusargs, log):
    # the four-state simulator's command line comes from the tool layer
    template = os.environ.get("SIM_RUN")
    if not template:
        sys.exit("SIM_RUN is not set: run through make engine-test")
    sources = [line.strip() for line in open(FILES) if line.strip()]
    command = template.split() + sources + ["--top", "engine_tb", "--seed", "1", f"-GMULTIPLIERS={multipliers}"]
    return run(command + plusargs, log)


def verdict(text):
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    figure = re.search(r"FIGURE cycles_per_site (\d+)", text)
    return passed, figure.group(1) if figure else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multipliers", default="2,3,4")
    parser.add_argument("--simulators", default="verilator,four-state")
    parser.add_argument("--sets", default=",".join(SETS), help="vector sets, of " + ", ".join(SETS))
    parser.add_argument("--build", help="build folder (default $ENGINE_BUILD or build/engine)")
    arguments = parser.parse_args()
    global BUILD
    if arguments.build:
        BUILD = os.path.abspath(arguments.build)
    for name in arguments.sets.split(","):
        if name not in SETS:
            parser.error(f"unknown vector set {name}")
    os.makedirs(BUILD, exist_ok=True)
    print(f"building in {BUILD}", flush=True)
    passed = 0
    failed = 0
    for value in arguments.multipliers.split(","):
        multipliers = int(value)
        for tool in arguments.simulators.split(","):
            if tool == "verilator":
                print(f"building the bench for {multipliers} multipliers in verilator", flush=True)
                binary, text = verilator(multipliers)
                if binary is None:
                    print(text[-2000:])
                    print(f"FAIL verilator build, {multipliers} multipliers", flush=True)
                    failed += 1
                    continue

                def launch(plusargs, log, binary=binary):
                    return run(binary + plusargs, log)
            else:
                def launch(plusargs, log, multipliers=multipliers):
                    return simulator(multipliers, plusargs, log)

            # the real runs must pass and the run against a corrupted vector must fail
            for name in arguments.sets.split(","):
                want = SETS[name][2]
                plusargs = set_plusargs(name) + (["+seed=3"] if name == "vectors" else [])
                log = os.path.join(BUILD, f"{tool}_m{multipliers}_{name}.log")
                print(f"running {tool}, {multipliers} multipliers, {name}", flush=True)
                _, text = launch(plusargs, log)
                ok, cycles = verdict(text)
                if ok == want:
                    passed += 1
                    if not want:
                        note = "failed as it must"
                    elif cycles != "-":
                        note = f"{cycles} cycles a site"
                    else:
                        note = "every result exact"
                    print(f"  pass: {note} ({log})", flush=True)
                else:
                    failed += 1
                    print(f"  FAIL: see {log}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

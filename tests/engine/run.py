#!/usr/bin/env python3
"""Build and run the engine unit bench"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BUILD = os.path.join(ROOT, "build", "engine")
FILES = os.path.join(ROOT, "tests", "engine", "engine_tb.f")
CORRUPTED = "tests/cases/engine/expected_corrupted.hex"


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
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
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

            # the real run must pass and the run against a corrupted vector must fail
            for name, plusargs, want in (("vectors", ["+seed=3"], True),
                                         ("corrupted", [f"+expected={CORRUPTED}"], False)):
                log = os.path.join(BUILD, f"{tool}_m{multipliers}_{name}.log")
                print(f"running {tool}, {multipliers} multipliers, {name}", flush=True)
                _, text = launch(plusargs, log)
                ok, cycles = verdict(text)
                if ok == want:
                    passed += 1
                    note = f"{cycles} cycles a site" if want else "failed as it must"
                    print(f"  pass: {note} ({log})", flush=True)
                else:
                    failed += 1
                    print(f"  FAIL: see {log}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state reset simulation of the RTL"""

import argparse
import os
import shlex
import signal
import subprocess
import sys
from pathlib import Path


def ordered_sources(folders):
    files = []
    for folder in folders:
        files += sorted(Path(folder).glob("*.sv"))
    packages = [path for path in files if path.name.endswith("_pkg.sv")]
    # The shared package comes first, because the others import it
    packages.sort(key=lambda path: path.name != "ssu_pkg.sv")
    modules = [path for path in files if not path.name.endswith("_pkg.sv")]
    return packages + modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL folders")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM and clock gate models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", nargs="*", default=[], help="FILE=STAND_IN pairs for a trial run")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""),
                        help="the simulator's command, to which the file list and the top are added")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        print("xprop: no simulator command (SIM_RUN) is set")
        print("xprop: FAIL")
        return 1

    # Write the file list
    replacements = dict(item.split("=", 1) for item in args.replace)
    files = ordered_sources(args.rtl) + [Path(path) for path in args.models] + [Path(args.testbench)]
    files = [Path(replacements.get(str(path), path)) for path in files]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        print(f"xprop: missing {', '.join(missing)}")
        print("xprop: FAIL")
        return 1
    for original, stand_in in replacements.items():
        print(f"xprop: {original} replaced by {stand_in}")
    (work / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")
    print(f"xprop: {len(files)} files, simulating in {work}")

    # Simulate and read the verdict
    command = shlex.split(args.simulator) + ["-f", str(work / "files.f"), "--top", "xprop_tb"]

    # Run in a session of its own, so that a time-out ends the simulator too
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        print(f"xprop: FAIL the simulation ran past {args.timeout} s")
        return 1
    (work / "sim.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("xprop_tb:")]
    for line in lines:
        print(line)
    verdict = [line for line in lines if line.startswith(("xprop_tb: PASS", "xprop_tb: FAIL"))]
    if process.returncode != 0 or not verdict or not verdict[-1].startswith("xprop_tb: PASS"):
        print(f"xprop: simulator exit {process.returncode}, log in {work / 'sim.log'}")
        print("\n".join(output.splitlines()[-10:]))
        print("xprop: FAIL")
        return 1
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Build the ssu_top unit bench in Verilator and run every test."""

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

TESTS = ["basic", "large", "config", "early_load", "backpressure", "done_order",
         "reset_core", "reset_fabric", "reset_both"]


def sources():
    common = ROOT / "rtl" / "common"
    files = [common / "ssu_pkg.sv", common / "clock_gate.sv", common / "reset_sync.sv", common / "sync_bits.sv",
             common / "test_mux.sv", ROOT / "tb" / "models" / "test_mux_cells.sv"]
    files += sorted((ROOT / "rtl" / "top").glob("*.sv"))
    files += [HERE / "part_model_pkg.sv", HERE / "ICGx2_ASAP7_75t_L.sv", HERE / "ssu_part_model.sv",
              HERE / "ssu_top_unit_tb.sv"]
    return [str(path) for path in files]


def build(folder, jobs):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "ssu_top_unit_tb", "--Mdir", str(folder), "-o", "unit_bench"] + sources()
    print("unit: building the bench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return False
    return True


def run(folder, name, plusargs, expect_pass):
    started = time.time()
    result = subprocess.run([str(folder / "unit_bench")] + plusargs, capture_output=True, text=True, cwd=folder)
    log = folder / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    passed = last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    good = passed == expect_pass
    verdict = "pass" if passed else "fail"
    wanted = "" if expect_pass else " (a failure is expected)"
    print(f"unit: {name:<28} {verdict}{wanted}  {time.time() - started:5.1f} s  {log}", flush=True)
    if not good:
        for line in lines:
            if line.startswith("ERROR") or line.startswith("MODEL ERROR"):
                print("    " + line)
                break
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "top" / "unit"), help="build folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="comma-separated tests")
    parser.add_argument("--random-starts", type=int, default=3, help="reset runs from a random start state")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    if not build(folder, arguments.jobs):
        print("UNIT FAIL: the bench did not build")
        return 1

    tests = arguments.only.split(",") if arguments.only else TESTS
    runs = [(test, [f"+test={test}", "+seed=1"], True) for test in tests]
    if not arguments.only:
        for start in range(1, arguments.random_starts + 1):
            for test in ["reset_core", "reset_fabric", "reset_both"]:
                runs.append((f"{test}_random{start}",
                             [f"+test={test}", f"+seed={start + 10}", "+verilator+rand+reset+2",
                              f"+verilator+seed+{start}", f"+phase_ns={0.173 * start:.3f}"], True))
        runs.append(("basic_bad_expectation", ["+test=basic", "+seed=1", "+break=1"], False))

    misses = [name for name, plusargs, expect in runs if not run(folder, name, plusargs, expect)]
    if misses:
        print(f"UNIT FAIL: {len(misses)} of {len(runs)} runs missed: {', '.join(misses)}")
        return 1
    print(f"UNIT PASS: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

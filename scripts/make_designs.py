#!/usr/bin/env python3
"""Design descriptions for sign-off"""

import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH_TOP = "ssu_top_tb"


def sources(folder):
    # put packages ahead of the modules that import them
    files = sorted(glob.glob(os.path.join(ROOT, folder, "*.sv")))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    modules = [name for name in files if not name.endswith("_pkg.sv")]
    return [os.path.relpath(name, ROOT) for name in packages + modules]


def bench_runs():
    # read the run list that the testbench keeps beside itself
    path = os.path.join(ROOT, "tests", "bench", "runs.txt")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def main():
    common = sources("rtl/common")
    memory = sources("rtl/memory")
    engine = sources("rtl/engine")
    partition = sources("rtl/part")
    top = sources("rtl/top")
    bench = sources("tb")
    runs = bench_runs()

    part_rtl = common + memory + engine + partition
    top_rtl = common + memory + engine + partition + top

    ssu_part = {
        "top": "ssu_part",
        "files": part_rtl,
        "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 0.689, "target_ns": 0.689}],
        "reset": {"port": "part_rst_n", "active": "low", "sync": True},
        "bench": {
            "top": BENCH_TOP,
            "files": top + bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": runs,
            "instance": "dut.u_part0",
            "timescale": "1ns/1ps",
        },
        "spec": "doc/plan.rst",
        "model": "model/lattice.py",
        "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
        "platform": "asap7",
        "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ssu_part_func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }

    ssu_top = {
        "top": "ssu_top",
        "files": top_rtl,
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 0.689, "target_ns": 0.689},
            {"port": "fabric_clk", "period_ns": 1.0, "target_ns": 1.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": BENCH_TOP,
            "files": bench,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": runs,
            "timescale": "1ns/1ps",
        },
        "spec": "doc/plan.rst",
        "model": "model/lattice.py",
        "macros": ["ssu_part", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
        "platform": "asap7",
        "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/ssu_top_func.sdc"]},
        "goal": {"figure": "link_multiplier_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }

    for name, design in (("ssu_part", ssu_part), ("ssu_top", ssu_top)):
        path = os.path.join(ROOT, "designs", name + ".json")
        text = json.dumps(design, indent=2) + "\n"
        if "--check" in sys.argv:
            with open(path) as handle:
                if handle.read() != text:
                    print(f"designs/{name}.json is out of date: run scripts/make_designs.py")
                    sys.exit(1)
            print(f"designs/{name}.json up to date")
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote designs/{name}.json")


if __name__ == "__main__":
    main()

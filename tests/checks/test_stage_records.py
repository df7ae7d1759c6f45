"""Stage record checks"""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MARGINS = ROOT / "scripts" / "checks" / "stage_margins.py"
GATE = ROOT / "scripts" / "flow_gate.py"

spec = importlib.util.spec_from_file_location("floorplan_figures", ROOT / "scripts" / "checks" / "floorplan_figures.py")
floorplan_figures = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan_figures)

SETTINGS = """set synth_setup_margin 70
set place_setup_margin 70
set cts_setup_margin 35
set route_setup_margin 0
"""
MARGIN_OF = {"synth": 70, "place": 70, "cts": 35, "route": 0, "eco2": 0}


def write_records(folder, margins):
    folder.mkdir(parents=True, exist_ok=True)
    for stage, margin in margins.items():
        record = {"stage": stage, "cells": 100, "setup_wns_ps": 80.0, "setup_tns_ps": 0.0, "hold_wns_ps": 9.0,
                  "setup_margin_ps": margin}
        (folder / f"{stage}.json").write_text(json.dumps(record))


def run_margins(tmp_path, margins):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS)
    write_records(tmp_path / "level", margins)
    return subprocess.run([sys.executable, str(MARGINS), "--level", "top", "--results", str(tmp_path / "level"),
                           "--settings", str(settings), "--out", str(tmp_path / "margins.txt")],
                          capture_output=True, text=True)


def test_margins_pass_when_every_record_carries_its_margin(tmp_path):
    result = run_margins(tmp_path, MARGIN_OF)
    assert result.returncode == 0, result.stdout
    assert "margins: PASS top" in result.stdout


def test_margins_fail_on_a_record_judged_against_zero(tmp_path):
    result = run_margins(tmp_path, {**MARGIN_OF, "place": 0, "cts": 0})
    assert result.returncode == 1
    assert "place.json judges against 0 ps, the settings give 70 ps" in result.stdout
    assert "cts.json judges against 0 ps, the settings give 35 ps" in result.stdout


def test_margins_fail_without_a_synthesis_record(tmp_path):
    margins = dict(MARGIN_OF)
    del margins["synth"]
    result = run_margins(tmp_path, margins)
    assert result.returncode == 1
    assert "synthesis: none of synth.json" in result.stdout


def test_slvt_share_leaves_out_taps_fill_and_macros():
    components = {
        "u_a": ("BUFx2_ASAP7_75t_SL", None),
        "u_b": ("BUFx2_ASAP7_75t_L", None),
        "u_c": ("NAND2x1_ASAP7_75t_SL", None),
        "u_d": ("INVx1_ASAP7_75t_L", None),
        "tap_1": ("TAPCELL_ASAP7_75t_L", None),
        "tap_2": ("TAPCELL_ASAP7_75t_L", None),
        "fill_1": ("FILLER_ASAP7_75t_SL", None),
        "decap_1": ("DECAPx1_ASAP7_75t_L", None),
        "u_part0": ("ssu_part", None),
    }
    cells, slvt = floorplan_figures.slvt_share({"components": components}, "_SL", {"ssu_part"},
                                                {"TAPCELL_ASAP7_75t_L"})
    assert (cells, slvt) == (4, 2)


def run_gate(tmp_path, figures, settings=None):
    folder = tmp_path / "ssu_top"
    folder.mkdir()
    record = {"unconstrained_endpoints": 0, "sdc_unmatched": 0, "macro_faults": 0, "placement_faults": 0,
              "power_grid_faults": 0, "unrouted_nets": 0, "wiring_faults": 0, "drc_violations": 0,
              "setup_wns_ps": 40.0, "hold_wns_ps": 9.0, **figures}
    (folder / "eco2.json").write_text(json.dumps(record))
    return subprocess.run([sys.executable, str(GATE), "ssu_top", "--results", str(folder), "--stage", "eco2",
                           "--pending", str(tmp_path / "pending"), "--settings", str(settings or tmp_path / "none")],
                          capture_output=True, text=True)


def test_gate_passes_a_share_within_the_cap(tmp_path):
    result = run_gate(tmp_path, {"slvt_share": 0.30, "slvt_cap": 0.32})
    assert result.returncode == 0, result.stdout
    assert "gate: pass flow_ssu_top_slvt" in result.stdout


def test_gate_fails_a_share_over_the_cap(tmp_path):
    result = run_gate(tmp_path, {"slvt_share": 0.33, "slvt_cap": 0.32})
    assert result.returncode == 1
    assert "gate: FAIL flow_ssu_top_slvt: slvt_share = 0.33" in result.stdout


def test_gate_takes_the_cap_from_the_settings(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set slvt_cap 0.32\n")
    assert run_gate(tmp_path, {"slvt_share": 0.30}, settings).returncode == 0
    (tmp_path / "ssu_top" / "eco2.json").unlink()
    (tmp_path / "ssu_top").rmdir()
    result = run_gate(tmp_path, {"slvt_share": 0.33}, settings)
    assert result.returncode == 1
    assert "gate: FAIL flow_ssu_top_slvt: slvt_share = 0.33" in result.stdout


def test_gate_fails_a_record_without_the_cap(tmp_path):
    result = run_gate(tmp_path, {"slvt_share": 0.30})
    assert result.returncode == 1
    assert "slvt_cap is missing" in result.stdout

"""IR drop solver tests"""

import importlib.util
import json
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "checks" / "ir_spread.py"
spec = importlib.util.spec_from_file_location("ir_spread", SCRIPT)
ir_spread = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ir_spread)

VOLTS = 0.7
UNITS = 1000

# Sheet resistance of M1 to M7 in ohm/sq (M8 and M9 take M7's) and one cut of V1 to V8 in ohm
SHEET = {"M1": 1.0, "M2": 1.0, "M3": 1.0, "M4": 1.0, "M5": 1.0, "M6": 1.0, "M7": 2.0}
CUT = {"V1": 2.0, "V2": 3.0, "V3": 3.0, "V4": 3.0, "V5": 3.0, "V6": 4.0, "V7": 4.0, "V8": 2.0}
MIN_WIDTH = {"M1": 0.1, "M2": 0.1, "M3": 0.1, "M4": 0.1, "M5": 0.1, "M6": 0.1, "M7": 0.1, "M8": 0.4, "M9": 0.5}


def um(value):
    return int(round(value * UNITS))


@pytest.fixture
def platform(tmp_path):
    """A small kit: technology LEF, layer RC and a cell, a macro and a band macro."""
    root = tmp_path / "platform"
    (root / "lef").mkdir(parents=True)
    lines = []
    for level in range(1, 10):
        lines += [f"LAYER M{level}", "  TYPE ROUTING ;", f"  WIDTH {MIN_WIDTH[f'M{level}']} ;", f"END M{level}", ""]
        if level < 9:
            lines += [f"LAYER V{level}", "  TYPE CUT ;", "  WIDTH 0.05 ;", f"END V{level}", ""]
    lines.append("END LIBRARY")
    (root / ir_spread.TECH_LEF).write_text("\n".join(lines) + "\n")
    rc = [f"set_layer_rc -layer {name} -resistance {sheet / 1000 / MIN_WIDTH[name]:.6e} -capacitance 1e-10"
          for name, sheet in SHEET.items()]
    rc += [f"set_layer_rc -via {name} -resistance {value / 1000:.6e}" for name, value in CUT.items()]
    (root / "setRC.tcl").write_text("\n".join(rc) + "\n")
    (root / "lef" / "cells.lef").write_text(
        "MACRO CELLX\n  CLASS CORE ;\n  SIZE 1.0 BY 0.27 ;\nEND CELLX\n"
        "MACRO RAMX\n  CLASS BLOCK ;\n  SIZE 2.0 BY 2.0 ;\nEND RAMX\n"
        "MACRO BANDX\n  CLASS BLOCK ;\n  SIZE 99.0 BY 1.0 ;\nEND BANDX\n")
    return root


def write_def(path, design, die, nets, components=(), vias=()):
    """A DEF with the given special wiring (statements per net), components and via definitions."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;"]
    lines += [f"VIAS {len(vias)} ;"] + [f"    - {via} ;" for via in vias] + ["END VIAS"]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"SPECIALNETS {len(nets)} ;")
    for net, statements in nets.items():
        lines.append(f"    - {net} ( * {net} ) + USE POWER")
        for number, statement in enumerate(statements):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
        lines.append("    ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def wire(layer, width, x1, y1, x2, y2):
    return f"{layer} {um(width)} + SHAPE STRIPE ( {um(x1)} {um(y1)} ) ( {um(x2)} {um(y2)} )"


def via(layer, name, x, y):
    return f"{layer} 0 + SHAPE STRIPE ( {um(x)} {um(y)} ) {name}"


def stack(name, lower, cut, upper):
    """A one-cut via of RECT shapes between any two metal layers."""
    return (f"{name} + RECT {lower} ( -50 -50 ) ( 50 50 ) + RECT {cut} ( -25 -25 ) ( 25 25 ) "
            f"+ RECT {upper} ( -50 -50 ) ( 50 50 )")


def write_sources(path, points, net="VDD"):
    rows = ",\n".join(f'  ["M9", {x}, {y}]' for x, y in points)
    path.write_text(f"[power]\nsources.{net} = [\n{rows},\n]\n")
    return path


def write_power(path, rows, header=("instance", "total_power")):
    text = "\t".join(header) + "\n" + "".join(f"{name}\t{watts:.9e}\n" for name, watts in rows)
    path.write_text(text)
    return path


def run(tmp_path, platform, top_def, top_power, sources, extra=()):
    out = tmp_path / "out"
    (out / "summary.json").unlink(missing_ok=True)
    arguments = ["--top-def", str(top_def), "--top-power", str(top_power), "--sources", str(sources),
                 "--platform", str(platform), "--nets", "VDD", "--volts", str(VOLTS), "--out", str(out), *extra]
    status = ir_spread.main(arguments)
    summary = json.loads((out / "summary.json").read_text()) if (out / "summary.json").exists() else None
    return status, summary


def amps(watts):
    return watts / VOLTS


def one_strap(tmp_path):
    """A 100 um M9 strap of VDD with a macro at its far end."""
    return write_def(tmp_path / "top.def", "top", (110, 20), {"VDD": [wire("M9", 1.0, 0, 10, 100, 10)]},
                     components=[("u_ram", "RAMX", 99, 9, "N")])


def test_single_strap(tmp_path, platform, capsys):
    print("single M9 strap fed at one end, macro load at the other")
    top = one_strap(tmp_path)
    watts = 3.5e-5
    power = write_power(tmp_path / "top.tsv", [("u_ram", watts)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "feeds.toml", [(0, 10)]))
    output = capsys.readouterr().out
    assert status == 0, output
    # M9 takes M7's 2 ohm/sq: 100 um at 1 um wide is 200 ohm
    assert "M9 has no resistance" in output
    expected = amps(watts) * 200.0
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(expected * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"], worst["where"]) == ("M9", 100.0, 10.0, "top")
    assert summary["VDD"]["top"]["mv"] == pytest.approx(expected * 1e3, rel=1e-9)


def test_two_straps_and_a_via(tmp_path, platform, capsys):
    print("M9 strap into an M8 strap through a four-cut via")
    top = write_def(tmp_path / "top.def", "top", (60, 70), {"VDD": [
        wire("M9", 1.0, 0, 10, 50, 10),
        wire("M8", 0.5, 50, 10, 50, 60),
        via("M8", "via89", 50, 10),
    ]}, components=[("u_ram", "RAMX", 49, 59, "N")],
        vias=["via89 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 40 40 + ROWCOL 2 2"])
    watts = 1.4e-5
    power = write_power(tmp_path / "top.tsv", [("u_ram", watts)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "feeds.toml", [(0, 10)]))
    assert status == 0, capsys.readouterr().out
    resistance = 2.0 * 50 / 1.0 + CUT["V8"] / 4 + 2.0 * 50 / 0.5
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(amps(watts) * resistance * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"]) == ("M8", 50.0, 60.0)


def test_macro_takes_its_lowest_or_nearest_nodes(tmp_path, platform, capsys):
    print("macro over a via takes the M8 node, macro beside the strap takes the nearest node")
    statements = [wire("M9", 1.0, 0, 10, 50, 10), wire("M8", 0.5, 50, 10, 50, 60), via("M8", "via89", 50, 10)]
    vias = ["via89 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 40 40 + ROWCOL 2 2"]
    sources = write_sources(tmp_path / "feeds.toml", [(0, 10)])
    watts = 1.4e-5
    power = write_power(tmp_path / "top.tsv", [("u_ram", watts)])

    top = write_def(tmp_path / "over.def", "top", (60, 70), {"VDD": statements},
                    components=[("u_ram", "RAMX", 49, 9, "N")], vias=vias)
    status, summary = run(tmp_path, platform, top, power, sources)
    output = capsys.readouterr().out
    assert status == 0, output
    assert "1 RAMX loaded at 1 to 1 nodes on M8" in output
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(amps(watts) * (2.0 * 50 / 1.0 + CUT["V8"] / 4) * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"]) == ("M8", 50.0, 10.0)

    top = write_def(tmp_path / "beside.def", "top", (60, 70), {"VDD": statements},
                    components=[("u_ram", "RAMX", 51, 64, "N")], vias=vias)
    status, summary = run(tmp_path, platform, top, power, sources)
    output = capsys.readouterr().out
    assert status == 0, output
    assert "nearest, none inside" in output
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(amps(watts) * (2.0 * 50 / 1.0 + CUT["V8"] / 4 + 2.0 * 50 / 0.5) * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"]) == ("M8", 50.0, 60.0)


def test_uniform_load_fed_at_both_ends(tmp_path, platform, capsys):
    print("uniform load over 50 nodes of a strap fed at both ends")
    count = 50
    positions = [(index + 0.5) * 100 / count for index in range(count)]
    statements = [wire("M9", 1.0, 0, 10, 100, 10)]
    # Short crossing stubs make the nodes; their ends lie outside the band macro
    statements += [wire("M9", 0.1, x, 8, x, 12) for x in positions]
    top = write_def(tmp_path / "top.def", "top", (110, 20), {"VDD": statements},
                    components=[("u_band", "BANDX", 0.5, 9.5, "N")])
    watts = 3.5e-4
    power = write_power(tmp_path / "top.tsv", [("u_band", watts)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "feeds.toml", [(0, 10), (100, 10)]))
    assert status == 0, capsys.readouterr().out

    # Exact answer of the discrete loads, and the continuous limit I R / 8
    current = amps(watts)
    resistance = 200.0
    fractions = [x / 100 for x in positions]
    drops = [sum(current / count * resistance * min(a, b) * (1 - max(a, b)) for b in fractions) for a in fractions]
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(max(drops) * 1e3, rel=1e-9)
    assert worst["mv"] == pytest.approx(current * resistance / 8 * 1e3, rel=5e-3)
    assert worst["x"] in (49.0, 51.0)


def test_cells_split_along_their_rail(tmp_path, platform, capsys):
    print("two cells on an M1 rail, one on its bottom edge and one flipped onto its top edge")
    top = write_def(tmp_path / "top.def", "top", (30, 20), {"VDD": [
        wire("M9", 1.0, 0, 10, 20, 10),
        wire("M1", 0.1, 0, 10, 20, 10),
        via("M1", "stack19", 0, 10),
    ]}, components=[("u_a", "CELLX", 14.5, 10.0, "N"), ("u_b", "CELLX", 4.5, 9.73, "FS")],
        vias=[stack("stack19", "M1", "V1", "M9")])
    power = write_power(tmp_path / "top.tsv", [("u_a", 7e-6), ("u_b", 1.4e-5)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "feeds.toml", [(0, 10)]))
    assert status == 0, capsys.readouterr().out
    # u_a at x = 15 puts 3/4 of its current on the far node, u_b at x = 5 a quarter
    first, second = amps(7e-6), amps(1.4e-5)
    expected = CUT["V1"] * (first + second) + 200.0 * (0.75 * first + 0.25 * second)
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(expected * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"]) == ("M1", 20.0, 10.0)


def test_via_array_joined_along_its_length(tmp_path, platform, capsys):
    print("a 100-cut via array between coincident M1 and M2 rails, fed at its middle")
    statements = [
        wire("M9", 1.0, 0, 10, 20, 10),
        wire("M2", 0.1, 0.05, 10, 19.95, 10),
        wire("M1", 0.1, 0.05, 10, 19.95, 10),
        via("M1", "array12", 10, 10),
        via("M2", "stack29", 10, 10),
    ]
    vias = ["array12 + VIARULE M2_M1 + CUTSIZE 100 100 + LAYERS M1 V1 M2 + CUTSPACING 100 100 + ROWCOL 1 100",
            stack("stack29", "M2", "V2", "M9")]
    top = write_def(tmp_path / "top.def", "top", (30, 20), {"VDD": statements},
                    components=[("u_a", "CELLX", 9.5, 10.0, "N")], vias=vias)
    watts = 7e-5
    power = write_power(tmp_path / "top.tsv", [("u_a", watts)])
    sources = write_sources(tmp_path / "feeds.toml", [(10, 10)])
    status, summary = run(tmp_path, platform, top, power, sources)
    assert status == 0, capsys.readouterr().out

    # Joints at both ends and the middle take a quarter, a half and a quarter of the cuts
    half = 1.0 * 9.95 / 0.1
    middle = CUT["V1"] / 50
    side = half + CUT["V1"] / 25 + half
    joined = 1 / (1 / middle + 2 / side)
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(amps(watts) * (CUT["V2"] + joined) * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"]) == ("M1", 10.0)

    status, summary = run(tmp_path, platform, top, power, sources, ["--lumped-vias"])
    assert summary["VDD"]["unit"]["mv"] == pytest.approx(amps(watts) * (CUT["V2"] + CUT["V1"] / 100) * 1e3, rel=1e-9)


# Partition 20 x 10 um, its M6 strap from (1, 2) to (19, 2); the top feeds it at (1, 2)
PLACED_AT = (30, 10)
ORIENTED = {
    # orientation: (feed point, far end of the strap) in top coordinates
    "FS": ((31, 18), (49, 18)),
    "S": ((49, 18), (31, 18)),
    "E": ((32, 29), (32, 11)),
    "W": ((38, 11), (38, 29)),
}


def write_partition(tmp_path, orient, load):
    statements = [wire("M6", 0.5, 1, 2, 19, 2)]
    vias = []
    components = []
    if load == "macro":
        components.append(("u_ram", "RAMX", 18, 1, "N"))
    else:
        # M1 rail under the strap's far half, joined to it at x = 19
        statements += [wire("M1", 0.1, 10, 2, 19, 2), via("M1", "stack16", 19, 2)]
        vias.append(stack("stack16", "M1", "V1", "M6"))
        components.append(("u_cell", "CELLX", 12.5, 2.0, "N"))
    part = write_def(tmp_path / "part.def", "pblock", (20, 10), {"VDD": statements}, components=components, vias=vias)

    feed, _ = ORIENTED[orient]
    top = write_def(tmp_path / "top.def", "top", (60, 40), {"VDD": [
        wire("M9", 1.0, 0, feed[1], 60, feed[1]),
        via("M6", "stack69", *feed),
    ]}, components=[("u_part0", "pblock", *PLACED_AT, orient)],
        vias=[stack("stack69", "M6", "V6", "M9")])
    return top, part


@pytest.mark.parametrize("orient", sorted(ORIENTED))
def test_partition_macro_oriented(tmp_path, platform, capsys, orient):
    print(f"partition placed {orient}, macro load at the strap's far end")
    top, part = write_partition(tmp_path, orient, "macro")
    watts = 7e-6
    # The top's rows for the partition itself must be skipped
    top_power = write_power(tmp_path / "top.tsv", [("u_part0", 0.5), ("u_part0/u_ram", 0.5)])
    part_power = write_power(tmp_path / "part.tsv", [("u_ram", watts)])
    feed, far = ORIENTED[orient]
    sources = write_sources(tmp_path / "feeds.toml", [feed])
    status, summary = run(tmp_path, platform, top, top_power, sources,
                          ["--part-def", str(part), "--part-power", str(part_power)])
    output = capsys.readouterr().out
    assert status == 0, output
    assert "u_part0: the top's vias land on 1 VDD partition nodes" in output

    current = amps(watts)
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(current * (CUT["V6"] + 1.0 * 18 / 0.5) * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"], worst["where"]) == ("M6", *map(float, far), "u_part0")
    share = summary["VDD"]["top"]
    assert share["mv"] == pytest.approx(current * CUT["V6"] * 1e3, rel=1e-9)
    assert (share["layer"], share["x"], share["y"]) == ("M6", *map(float, feed))

    status, summary = run(tmp_path, platform, top, top_power, sources,
                          ["--part-def", str(part), "--part-power", str(part_power), "--part-power-scale", "0"])
    assert status == 0
    assert summary["VDD"]["unit"]["mv"] == 0.0


@pytest.mark.parametrize("orient", ["FS", "E"])
def test_partition_cell_oriented(tmp_path, platform, capsys, orient):
    print(f"partition placed {orient}, a cell on an M1 rail under the strap")
    top, part = write_partition(tmp_path, orient, "cell")
    watts = 7e-6
    top_power = write_power(tmp_path / "top.tsv", [])
    part_power = write_power(tmp_path / "part.tsv", [("u_cell", watts)])
    feed, _ = ORIENTED[orient]
    status, summary = run(tmp_path, platform, top, top_power, write_sources(tmp_path / "feeds.toml", [feed]),
                          ["--part-def", str(part), "--part-power", str(part_power)])
    assert status == 0, capsys.readouterr().out

    # The cell's centre at x = 13 puts 2/3 of its current on the rail's end at x = 10
    current = amps(watts)
    expected = current * (CUT["V6"] + 1.0 * 18 / 0.5 + CUT["V1"]) + 2 / 3 * current * 1.0 * 9 / 0.1
    placement = ir_spread.Placement((0, 0, um(20), um(10)), um(PLACED_AT[0]), um(PLACED_AT[1]), orient)
    far = [value / UNITS for value in placement.point(um(10), um(2))]
    worst = summary["VDD"]["unit"]
    assert worst["mv"] == pytest.approx(expected * 1e3, rel=1e-9)
    assert (worst["layer"], worst["x"], worst["y"]) == ("M1", *far)


def test_island_fails(tmp_path, platform, capsys):
    print("an M8 strap of VDD that reaches no feed point")
    top = write_def(tmp_path / "top.def", "top", (110, 20), {"VDD": [
        wire("M9", 1.0, 0, 10, 100, 10),
        wire("M8", 1.0, 20, 15, 80, 15),
    ]}, components=[("u_ram", "RAMX", 99, 9, "N")])
    power = write_power(tmp_path / "top.tsv", [("u_ram", 3.5e-5)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "feeds.toml", [(0, 10)]))
    output = capsys.readouterr().out
    assert status == 1
    assert "2 nodes of VDD are not connected to a feed point" in output
    assert summary is None


def test_feed_point_off_the_strap(tmp_path, platform, capsys):
    print("feed points 0.9 um and 1.1 um beside a 1 um wide M9 strap")
    top = one_strap(tmp_path)
    power = write_power(tmp_path / "top.tsv", [("u_ram", 3.5e-5)])
    status, summary = run(tmp_path, platform, top, power, write_sources(tmp_path / "near.toml", [(0, 11.4)]))
    assert status == 0, capsys.readouterr().out
    assert summary["VDD"]["unit"]["mv"] == pytest.approx(amps(3.5e-5) * 200.0 * 1e3, rel=1e-9)

    status, _ = run(tmp_path, platform, top, power, write_sources(tmp_path / "far.toml", [(0, 11.6)]))
    output = capsys.readouterr().out
    assert status == 1
    assert "1 feed points are more than 1.0 um from a wire" in output
    assert "1.10 um" in output


def test_power_file_without_the_column(tmp_path, platform, capsys):
    print("power file whose power column has another name")
    top = one_strap(tmp_path)
    power = write_power(tmp_path / "top.tsv", [("u_ram", 3.5e-5)], header=("instance", "power"))
    sources = write_sources(tmp_path / "feeds.toml", [(0, 10)])
    status, _ = run(tmp_path, platform, top, power, sources)
    output = capsys.readouterr().out
    assert status == 1
    assert "has no column 'total_power'" in output

    status, summary = run(tmp_path, platform, top, power, sources, ["--power-column", "power"])
    assert status == 0
    assert summary["VDD"]["unit"]["mv"] == pytest.approx(amps(3.5e-5) * 200.0 * 1e3, rel=1e-9)

    power.write_text("instance\tpower\nu_ram\t3.5e-5\nu_other 1e-6\n")
    status, _ = run(tmp_path, platform, top, power, sources, ["--power-column", "power"])
    output = capsys.readouterr().out
    assert status == 1
    assert "line 3 cannot be read" in output


def test_loads_disagree_with_the_file(tmp_path, platform, capsys):
    print("power file rows that are not in the layout, 0.05% and 1% of the total")
    top = one_strap(tmp_path)
    sources = write_sources(tmp_path / "feeds.toml", [(0, 10)])
    power = write_power(tmp_path / "small.tsv", [("u_ram", 3.5e-5), ("u_ghost", 3.5e-5 * 0.0005)])
    status, summary = run(tmp_path, platform, top, power, sources)
    assert status == 0, capsys.readouterr().out
    assert summary["VDD"]["unit"]["mv"] == pytest.approx(amps(3.5e-5) * 200.0 * 1e3, rel=1e-9)

    power = write_power(tmp_path / "large.tsv", [("u_ram", 3.5e-5), ("u_ghost", 3.5e-5 * 0.01)])
    status, _ = run(tmp_path, platform, top, power, sources)
    output = capsys.readouterr().out
    assert status == 1
    assert "1 instances of the power file are not in the DEF" in output
    assert "disagrees with the power file" in output


def test_drop_over_the_limits_fails(tmp_path, platform, capsys):
    print("one strap loaded to 4.1% of the supply, over both limits")
    top = one_strap(tmp_path)
    power = write_power(tmp_path / "top.tsv", [("u_ram", 1.0e-4)])
    sources = write_sources(tmp_path / "feeds.toml", [(0, 10)])
    status, summary = run(tmp_path, platform, top, power, sources)
    output = capsys.readouterr().out
    assert status == 1, output
    percent = amps(1.0e-4) * 200.0 / VOLTS * 100.0
    assert summary["VDD"]["unit"]["percent"] == pytest.approx(percent, rel=1e-9)

    status, _ = run(tmp_path, platform, top, power, sources, ["--top-limit", "4.2", "--unit-limit", "4.2"])
    assert status == 0, capsys.readouterr().out


def test_macro_power_beyond_the_file(tmp_path, platform, capsys):
    print("a macro's own power added by its cell name")
    top = one_strap(tmp_path)
    power = tmp_path / "top.tsv"
    power.write_text("instance\tcell\ttotal_power\nu_ram\tRAMX\t2.0e-5\n")
    sources = write_sources(tmp_path / "feeds.toml", [(0, 10)])
    status, summary = run(tmp_path, platform, top, power, sources, ["--macro-power", "RAMX=0.02"])
    assert status == 0, capsys.readouterr().out
    assert summary["VDD"]["unit"]["mv"] == pytest.approx(amps(4.0e-5) * 200.0 * 1e3, rel=1e-9)

    status, _ = run(tmp_path, platform, top, power, sources, ["--macro-power", "RAMX"])
    assert status == 1
    assert "is not CELL=MW" in capsys.readouterr().out

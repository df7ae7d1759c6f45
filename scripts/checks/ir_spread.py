#!/usr/bin/env python3
"""Static IR drop of the unit"""

import os

# Keep to four threads, because the layout runs share the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import argparse
import csv
import json
import re
import resource
import sys
import time
import tomllib
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_FILE = "setRC.tcl"
PATH_KEYS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD"}
RECT = re.compile(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Linear part of each DEF orientation, as (xx, xy, yx, yy)
ROTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

# Join via arrays longer than this (um) at every point along them, not at their centre alone. The
# rails' via1 arrays run the full length of the rail, and a single joint at the centre reads drops
# of more than 100% at the rail ends.
SPREAD_LENGTH = 1.0
FEED_DISTANCE = 1.0
WORST_ROWS = 200
START = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"ir_spread: [{time.time() - START:6.1f} s] {text}", flush=True)


def peak_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6


def read_layers(tech_lef):
    """Routing and cut layers in stack order, with the routing layers' minimum widths in um."""
    layers = []
    current = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "LAYER" and len(words) == 2:
                current = {"name": words[1], "type": None, "width": None}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif words[0] == "TYPE" and current["type"] is None:
            current["type"] = words[1]
        elif current["width"] is None:
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match:
                current["width"] = float(match.group(1))
    if not layers:
        raise CheckError(f"no routing layers in {tech_lef}")
    return layers


def read_lef_vias(tech_lef):
    """Fixed vias of the technology LEF, for DEFs that place them without defining them."""
    vias = {}
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        vias[match.group(1)] = ("lef", shapes)
    return vias


def read_rc(rc_file, layers):
    """Sheet resistance (ohm/sq) of every routing layer and resistance (ohm) of one cut of every cut layer."""
    wire = {}
    cut = {}
    for line in Path(rc_file).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_layer_rc"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-resistance" not in options:
            continue
        if "-layer" in options:
            wire[options["-layer"]] = float(options["-resistance"])
        elif "-via" in options:
            cut[options["-via"]] = float(options["-resistance"])

    sheet = {}
    via = {}
    notes = {}
    previous = None
    for layer in layers:
        name = layer["name"]
        if layer["type"] == "ROUTING":
            if name in wire:
                if layer["width"] is None:
                    raise CheckError(f"layer {name} has no WIDTH in the technology LEF")
                # Convert kohm per um of a minimum-width wire to ohm per square
                sheet[name] = wire[name] * 1000 * layer["width"]
                previous = name
            elif previous is not None:
                sheet[name] = sheet[previous]
                notes[name] = f"{name} has no resistance in {Path(rc_file).name}, so {previous}'s sheet resistance is used"
        elif name in cut:
            via[name] = cut[name] * 1000
    return sheet, via, notes


def read_macros(lef_files):
    """Size (um) and class of every cell and macro of the LEFs."""
    macros = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE" and macros[name]["size"] is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise CheckError(f"{name} section has no end")
    return text[start.end():end]


def read_def_vias(text, units):
    """Via definitions: lower metal, upper metal, cut layer, cut count and the cut array's box in DEF units."""
    vias = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        name, body = match.groups()
        if "+ VIARULE" in body or "+VIARULE" in body:
            fields = {}
            for option in re.finditer(r"\+\s*(\w+)((?:\s+[^\s+]+)*)", body):
                fields[option.group(1)] = option.group(2).split()
            if "PATTERN" in fields:
                raise CheckError(f"via {name} has a cut PATTERN, which is not read")
            lower, cut_layer, upper = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            size_x = columns * cut_x + (columns - 1) * space_x
            size_y = rows * cut_y + (rows - 1) * space_y
            box = (origin_x - size_x / 2, origin_y - size_y / 2, origin_x + size_x / 2, origin_y + size_y / 2)
            vias[name] = ("rule", lower, cut_layer, upper, rows * columns, box)
        else:
            shapes = []
            for rect in RECT.finditer(body):
                shapes.append((rect.group(1), *[int(value) / units for value in rect.groups()[1:]]))
            if "POLYGON" in body:
                raise CheckError(f"via {name} has polygons, which are not read")
            vias[name] = ("def", shapes)
    return vias


def resolve_via(name, entry, layer_types, units):
    """Turn a via of RECT shapes into the lower, cut and upper layers, its cut count and cut box."""
    if entry[0] == "rule":
        return entry[1:]
    order = list(layer_types)
    metals = sorted({shape[0] for shape in entry[1] if layer_types.get(shape[0]) == "ROUTING"}, key=order.index)
    cuts = [shape for shape in entry[1] if layer_types.get(shape[0]) == "CUT"]
    if len(metals) != 2 or not cuts or len({shape[0] for shape in cuts}) != 1:
        raise CheckError(f"via {name} does not have two metal layers and one cut layer")
    box = (min(shape[1] for shape in cuts) * units, min(shape[2] for shape in cuts) * units,
           max(shape[3] for shape in cuts) * units, max(shape[4] for shape in cuts) * units)
    return metals[0], cuts[0][0], metals[1], len(cuts), box


def read_special(text, nets, other_layer):
    """Wires (layer, width, x1, y1, x2, y2) and vias (name, x, y) of the supply nets."""
    body = section(text, "SPECIALNETS")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*-\s+(\S+)", body, re.M)]
    found = {}
    for index, (start, net) in enumerate(starts):
        if net in nets:
            end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
            found.setdefault(net, []).append(body[start:end])
    grids = {}
    for net in nets:
        wires = []
        vias = []
        for block in found.get(net, []):
            read_paths(re.findall(r"\(|\)|[^\s()]+", block), wires, vias, other_layer)
        grids[net] = (wires, vias)
    return grids


def read_point(tokens, index, last):
    """One ( x y [extension] ) point, with * taking the last point's value."""
    x, y = tokens[index + 1], tokens[index + 2]
    end = index + 3
    if tokens[end] != ")":
        end += 1
    if tokens[end] != ")":
        raise CheckError(f"unreadable point near {' '.join(tokens[index:index + 6])}")
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    return (x, y), end + 1


def read_paths(tokens, wires, vias, other_layer):
    count = len(tokens)
    index = 0
    while index < count:
        token = tokens[index]
        if token in PATH_KEYS:
            index += 2 if token == "SHIELD" else 1
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            while index + 1 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            last = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    point, index = read_point(tokens, index, last)
                    if last is not None and width > 0 and point != last:
                        if point[0] != last[0] and point[1] != last[1]:
                            raise CheckError(f"diagonal {layer} wire from {last} to {point}")
                        wires.append((layer, width, *last, *point))
                    last = point
                elif token == "MASK":
                    index += 2
                elif token in PATH_KEYS or token in ("+", ";"):
                    break
                else:
                    index += 1
                    if index < count and tokens[index] in ORIENTS:
                        index += 1
                    if last is None:
                        raise CheckError(f"via {token} without a point")
                    if index < count and tokens[index] == "DO":
                        across, down = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        for column in range(across):
                            for row in range(down):
                                vias.append((token, last[0] + column * step_x, last[1] + row * step_y))
                        index += 7
                    else:
                        vias.append((token, *last))
                    # Go on from the via on its other layer
                    layer = other_layer(token, layer)
        elif token == "+" and index + 1 < count:
            option = tokens[index + 1]
            if option in PATH_KEYS:
                index += 1
            elif option == "RECT":
                layer = tokens[index + 2]
                low, index = read_point(tokens, index + 3, None)
                high, index = read_point(tokens, index, low)
                if high[0] - low[0] >= high[1] - low[1]:
                    middle = (low[1] + high[1]) // 2
                    wires.append((layer, high[1] - low[1], low[0], middle, high[0], middle))
                else:
                    middle = (low[0] + high[0]) // 2
                    wires.append((layer, high[0] - low[0], middle, low[1], middle, high[1]))
            elif option == "POLYGON":
                raise CheckError("special net polygons are not read")
            elif option == "VIA":
                name = tokens[index + 2]
                index += 3
                if tokens[index] in ORIENTS:
                    index += 1
                while index < count and tokens[index] == "(":
                    point, index = read_point(tokens, index, None)
                    vias.append((name, *point))
            else:
                index += 2
        else:
            index += 1


def read_components(text):
    names, masters, xs, ys, orients = [], [], [], [], []
    place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    unplaced = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
        placed = place.search(match.group(3))
        if not placed:
            unplaced += 1
            continue
        names.append(match.group(1).replace("\\", ""))
        masters.append(match.group(2))
        xs.append(int(placed.group(1)))
        ys.append(int(placed.group(2)))
        orients.append(placed.group(3))
    return {"name": names, "master": masters, "x": np.array(xs, dtype=np.int64),
            "y": np.array(ys, dtype=np.int64), "orient": orients, "unplaced": unplaced}


class Layout:
    """One DEF: its box, supply grid and placed components."""

    def __init__(self, path, nets, lef_vias, layer_types):
        say(f"reading {path}")
        layer_index = {name: index for index, name in enumerate(layer_types)}
        text = Path(path).read_text()
        self.path = path
        self.design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
        corners = np.array(re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1)), dtype=np.int64)
        self.box = (*corners.min(axis=0), *corners.max(axis=0))

        # Read the via definitions
        definitions = dict(lef_vias)
        definitions.update(read_def_vias(text, self.units))
        self.via_names = []
        self.via_table = []
        via_ids = {}

        def via_id(name):
            if name not in via_ids:
                if name not in definitions:
                    raise CheckError(f"via {name} of {path} is defined neither in the DEF nor in the technology LEF")
                via_ids[name] = len(self.via_names)
                self.via_names.append(name)
                self.via_table.append(resolve_via(name, definitions[name], layer_types, self.units))
            return via_ids[name]

        # Read the supply grid
        self.wires = {}
        self.vias = {}

        def other_layer(name, layer):
            lower, _, upper = self.via_table[via_id(name)][:3]
            return upper if layer == lower else lower

        for net, (wires, vias) in read_special(text, nets, other_layer).items():
            rows = []
            for layer, width, x1, y1, x2, y2 in wires:
                if layer not in layer_index:
                    raise CheckError(f"layer {layer} of {path} is not in the technology LEF")
                rows.append((layer_index[layer], width, x1, y1, x2, y2))
            self.wires[net] = np.array(rows, dtype=np.int64).reshape(-1, 6)
            self.vias[net] = np.array([(via_id(name), x, y) for name, x, y in vias], dtype=np.int64).reshape(-1, 3)
            say(f"{self.design} {net}: {len(rows)} wires, {len(vias)} vias")
        self.components = read_components(text)
        say(f"{self.design}: {len(self.components['name'])} placed components ({self.components['unplaced']} unplaced), "
            f"box {(self.box[2] - self.box[0]) / self.units:.3f} x {(self.box[3] - self.box[1]) / self.units:.3f} um")


class Placement:
    """Maps a layout's coordinates into the top's.

    The layout's box is rotated or flipped, then its lower-left corner goes to (x, y)."""

    def __init__(self, box, x, y, orient, scale=1):
        self.matrix = ROTATIONS[orient]
        self.rotated = orient in ("E", "W", "FE", "FW")
        self.origin = (box[0], box[1])
        self.scale = scale
        width, height = box[2] - box[0], box[3] - box[1]
        corners = [self.linear(u, v) for u, v in ((0, 0), (width, 0), (0, height), (width, height))]
        self.shift = (x - min(corner[0] for corner in corners), y - min(corner[1] for corner in corners))

    def linear(self, u, v):
        xx, xy, yx, yy = self.matrix
        return (xx * u + xy * v) * self.scale, (yx * u + yy * v) * self.scale

    def point(self, x, y):
        u, v = self.linear(x - self.origin[0], y - self.origin[1])
        return u + self.shift[0], v + self.shift[1]


def identity(layout):
    return Placement(layout.box, layout.box[0], layout.box[1], "N")


def locate(point_group, px, py, wire_group, horizontal, centre, low, high, width, extend):
    """Pairs (point, wire, position along the wire) for every point that lies on a wire of its group.

    A point lies on a wire when it is within half the width of the centre line and
    between the ends, which count extend[w] beyond the end points."""
    found_points, found_wires, found_along = [], [], []
    for direction in (True, False):
        wires = np.nonzero(horizontal == direction)[0]
        if not len(wires) or not len(px):
            continue
        across = py if direction else px
        along = px if direction else py
        order = np.lexsort((centre[wires], wire_group[wires]))
        wires = wires[order]
        reach = np.zeros(max(wire_group.max(), point_group.max()) + 1, dtype=np.int64)
        np.maximum.at(reach, wire_group[wires], (width[wires] + 1) // 2)
        base = min(centre[wires].min(), across.min()) - reach.max() - 1
        span = max(centre[wires].max(), across.max()) + reach.max() + 1 - base + 1
        keys = wire_group[wires] * span + (centre[wires] - base)
        low_index = np.searchsorted(keys, point_group * span + (across - reach[point_group] - base), "left")
        high_index = np.searchsorted(keys, point_group * span + (across + reach[point_group] - base), "right")
        counts = high_index - low_index
        ends = np.cumsum(counts)

        # Expand the candidate pairs in slices to bound the memory
        first = 0
        while first < len(px):
            budget = (ends[first - 1] if first else 0) + 4_000_000
            last = max(first + 1, int(np.searchsorted(ends, budget, "right")))
            points = np.arange(first, last)
            number = counts[points]
            pair_points = np.repeat(points, number)
            offsets = np.arange(number.sum()) - np.repeat(np.cumsum(number) - number, number)
            pair_wires = wires[np.repeat(low_index[points], number) + offsets]
            a = along[pair_points]
            keep = ((2 * np.abs(across[pair_points] - centre[pair_wires]) <= width[pair_wires])
                    & (a >= low[pair_wires] - extend[pair_wires]) & (a <= high[pair_wires] + extend[pair_wires]))
            found_points.append(pair_points[keep])
            found_wires.append(pair_wires[keep])
            found_along.append(np.clip(a[keep], low[pair_wires[keep]], high[pair_wires[keep]]))
            first = last
    if not found_points:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty
    return np.concatenate(found_points), np.concatenate(found_wires), np.concatenate(found_along)


def crossings(wire_group, horizontal, centre, low, high, width, domain):
    """Points (group, x, y, domain) where a horizontal and a vertical wire of the same group cross."""
    vertical = ~horizontal
    groups = np.intersect1d(wire_group[horizontal], wire_group[vertical])
    if not len(groups):
        return np.zeros((0, 4), dtype=np.int64)
    chosen = np.isin(wire_group, groups)
    # Query each vertical wire's span against the horizontal wires
    verticals = np.nonzero(chosen & vertical)[0]
    horizontals = np.nonzero(chosen & horizontal)[0]
    order = np.lexsort((centre[horizontals], wire_group[horizontals]))
    horizontals = horizontals[order]
    base = min(centre[horizontals].min(), low[verticals].min()) - 1
    span = max(centre[horizontals].max(), high[verticals].max()) + 1 - base + 1
    keys = wire_group[horizontals] * span + (centre[horizontals] - base)
    low_index = np.searchsorted(keys, wire_group[verticals] * span + (low[verticals] - base), "left")
    high_index = np.searchsorted(keys, wire_group[verticals] * span + (high[verticals] - base), "right")
    number = high_index - low_index
    pair_verticals = np.repeat(verticals, number)
    offsets = np.arange(number.sum()) - np.repeat(np.cumsum(number) - number, number)
    pair_horizontals = horizontals[np.repeat(low_index, number) + offsets]
    x = centre[pair_verticals]
    reach = width[pair_verticals] // 2
    keep = (x >= low[pair_horizontals] - reach) & (x <= high[pair_horizontals] + reach)
    return np.stack([wire_group[pair_verticals[keep]], x[keep], centre[pair_horizontals[keep]],
                     np.maximum(domain[pair_verticals[keep]], domain[pair_horizontals[keep]])], axis=1)


class Model:
    """The flat supply grid of the unit in top coordinates, built from the top and the partition copies."""

    def __init__(self, nets, layer_names, sheet, via_resistance):
        self.nets = nets
        self.layer_names = layer_names
        self.sheet = sheet
        self.via_resistance = via_resistance
        self.wire_parts = []
        self.via_parts = []
        self.domains = ["top"]

    def add(self, layout, placement, domain):
        """Copy a layout's grid into the model; returns the index of its first wire."""
        offset = sum(len(part["net"]) for part in self.wire_parts)
        wire_rows = {key: [] for key in ("net", "layer", "horizontal", "centre", "low", "high", "width", "domain")}
        via_rows = {key: [] for key in ("net", "x", "y", "lower", "upper", "cut", "cuts", "box", "domain")}
        table = layout.via_table
        kind_table = {
            "lower": np.array([self.layer_names.index(entry[0]) for entry in table], dtype=np.int64),
            "cut": np.array([self.layer_names.index(entry[1]) for entry in table], dtype=np.int64),
            "upper": np.array([self.layer_names.index(entry[2]) for entry in table], dtype=np.int64),
            "cuts": np.array([entry[3] for entry in table], dtype=np.int64),
        }
        kind_box = np.array([entry[4] for entry in table], dtype=float).reshape(-1, 4)
        for net_index, net in enumerate(self.nets):
            wires = layout.wires[net]
            x1, y1 = placement.point(wires[:, 2], wires[:, 3])
            x2, y2 = placement.point(wires[:, 4], wires[:, 5])
            horizontal = (y1 == y2) & ((x1 != x2) | ~np.full(len(wires), placement.rotated))
            wire_rows["net"].append(np.full(len(wires), net_index))
            wire_rows["layer"].append(wires[:, 0])
            wire_rows["horizontal"].append(horizontal)
            wire_rows["centre"].append(np.where(horizontal, y1, x1))
            wire_rows["low"].append(np.where(horizontal, np.minimum(x1, x2), np.minimum(y1, y2)))
            wire_rows["high"].append(np.where(horizontal, np.maximum(x1, x2), np.maximum(y1, y2)))
            wire_rows["width"].append(wires[:, 1] * placement.scale)
            wire_rows["domain"].append(np.full(len(wires), domain))

            vias = layout.vias[net]
            kinds = vias[:, 0]
            x, y = placement.point(vias[:, 1], vias[:, 2])
            corner_a = placement.linear(kind_box[:, 0], kind_box[:, 1])
            corner_b = placement.linear(kind_box[:, 2], kind_box[:, 3])
            box = np.stack([np.minimum(corner_a[0], corner_b[0]), np.minimum(corner_a[1], corner_b[1]),
                            np.maximum(corner_a[0], corner_b[0]), np.maximum(corner_a[1], corner_b[1])], axis=1)
            via_rows["net"].append(np.full(len(vias), net_index))
            via_rows["x"].append(x)
            via_rows["y"].append(y)
            for key in ("lower", "upper", "cut", "cuts"):
                via_rows[key].append(kind_table[key][kinds])
            via_rows["box"].append(box[kinds] + np.stack([x, y, x, y], axis=1))
            via_rows["domain"].append(np.full(len(vias), domain))
        self.wire_parts.append({key: np.concatenate(value) for key, value in wire_rows.items()})
        self.via_parts.append({key: np.concatenate(value) for key, value in via_rows.items()})
        return offset

    def stack(self):
        self.wire_table = {key: np.concatenate([part[key] for part in self.wire_parts]) for key in self.wire_parts[0]}
        self.via_table = {key: np.concatenate([part[key] for part in self.via_parts]) for key in self.via_parts[0]}

    def build(self, feeds, lumped_vias, units):
        """Make the nodes and the conductances."""
        wires = self.wire_table
        vias = self.via_table
        layers = len(self.layer_names)
        wire_group = wires["net"] * layers + wires["layer"]

        # Collect wire ends, crossings, via ends and feeds
        point_rows = []

        def add_points(group, x, y, domain):
            point_rows.append(np.stack([group, x, y, domain], axis=1).astype(np.int64))

        add_points(wire_group, np.where(wires["horizontal"], wires["low"], wires["centre"]),
                   np.where(wires["horizontal"], wires["centre"], wires["low"]), wires["domain"])
        add_points(wire_group, np.where(wires["horizontal"], wires["high"], wires["centre"]),
                   np.where(wires["horizontal"], wires["centre"], wires["high"]), wires["domain"])
        cross = crossings(wire_group, wires["horizontal"], wires["centre"], wires["low"], wires["high"], wires["width"],
                          wires["domain"])
        add_points(cross[:, 0], cross[:, 1], cross[:, 2], cross[:, 3])
        say(f"{len(wires['net'])} wires, {len(cross)} crossings, {len(vias['net'])} vias")

        box = vias["box"]
        length = np.maximum(box[:, 2] - box[:, 0], box[:, 3] - box[:, 1])
        spread = (length > SPREAD_LENGTH * units) & (not lumped_vias)
        point_vias = np.nonzero(~spread)[0]
        lower_group = vias["net"] * layers + vias["lower"]
        upper_group = vias["net"] * layers + vias["upper"]
        via_points = sum(len(rows) for rows in point_rows)
        add_points(lower_group[point_vias], vias["x"][point_vias], vias["y"][point_vias], vias["domain"][point_vias])
        add_points(upper_group[point_vias], vias["x"][point_vias], vias["y"][point_vias], vias["domain"][point_vias])

        feed_first = sum(len(rows) for rows in point_rows)
        add_points(feeds[:, 0] * layers + feeds[:, 1], feeds[:, 2], feeds[:, 3], np.zeros(len(feeds), dtype=np.int64))
        points = np.concatenate(point_rows)

        # Join long via arrays at their ends and at every point of either layer on them
        spread_rows = self.spread_vias(np.nonzero(spread)[0], vias, lower_group, upper_group, points)
        spread_first = len(points)
        if spread_rows is not None:
            count = len(spread_rows["x"])
            points = np.concatenate([
                points,
                np.stack([spread_rows["lower_group"], spread_rows["x"], spread_rows["y"], spread_rows["domain"]], axis=1),
                np.stack([spread_rows["upper_group"], spread_rows["x"], spread_rows["y"], spread_rows["domain"]], axis=1)])
        say(f"{len(points)} points, {int(spread.sum())} via arrays joined along their length")

        # Make the nodes, merging coincident points
        group, px, py, pdomain = points.T
        on_point, on_wire, on_along = locate(group, px, py, wire_group, wires["horizontal"], wires["centre"],
                                             wires["low"], wires["high"], wires["width"], wires["width"] // 2)
        base = int(wires["low"].min()) - 1
        span = int(wires["high"].max()) - base + 1
        wire_keys, wire_inverse = np.unique(on_wire * span + (on_along - base), return_inverse=True)
        wire_inverse = wire_inverse.ravel()
        wire_nodes = len(wire_keys)
        loose = np.ones(len(px), dtype=bool)
        loose[on_point] = False
        loose_index = np.nonzero(loose)[0]
        corner = min(px.min(), py.min())
        extent = max(px.max(), py.max()) - corner + 1
        loose_keys = (group[loose_index] * extent + (px[loose_index] - corner)) * extent + (py[loose_index] - corner)
        _, loose_inverse = np.unique(loose_keys, return_inverse=True)
        loose_inverse = loose_inverse.ravel()
        loose_nodes = int(loose_inverse.max()) + 1 if len(loose_inverse) else 0

        order = np.argsort(on_point, kind="stable")
        same = on_point[order][1:] == on_point[order][:-1]
        first_raw = wire_inverse[order][:-1][same]
        second_raw = wire_inverse[order][1:][same]
        total = wire_nodes + loose_nodes
        joins = sparse.coo_matrix((np.ones(len(first_raw)), (first_raw, second_raw)), shape=(total, total))
        _, label = connected_components(joins, directed=False)
        node_count = int(label.max()) + 1
        point_node = np.empty(len(px), dtype=np.int64)
        point_node[on_point] = label[wire_inverse]
        point_node[loose_index] = label[wire_nodes + loose_inverse]

        # Record node positions and owners
        node_wire = wire_keys // span
        node_along = wire_keys % span + base
        self.node_group = np.empty(node_count, dtype=np.int64)
        self.node_x = np.empty(node_count, dtype=np.int64)
        self.node_y = np.empty(node_count, dtype=np.int64)
        self.node_group[label[:wire_nodes]] = wire_group[node_wire]
        horizontal = wires["horizontal"][node_wire]
        self.node_x[label[:wire_nodes]] = np.where(horizontal, node_along, wires["centre"][node_wire])
        self.node_y[label[:wire_nodes]] = np.where(horizontal, wires["centre"][node_wire], node_along)
        loose_node = label[wire_nodes:]
        self.node_group[loose_node[loose_inverse]] = group[loose_index]
        self.node_x[loose_node[loose_inverse]] = px[loose_index]
        self.node_y[loose_node[loose_inverse]] = py[loose_index]
        self.node_net = self.node_group // layers
        self.node_layer = self.node_group % layers
        self.node_domain = np.zeros(node_count, dtype=np.int64)
        np.maximum.at(self.node_domain, label[:wire_nodes], wires["domain"][node_wire])
        np.maximum.at(self.node_domain, point_node, pdomain)
        self.node_top = np.zeros(node_count, dtype=bool)
        self.node_top[label[:wire_nodes][wires["domain"][node_wire] == 0]] = True
        self.node_top[point_node[pdomain == 0]] = True
        self.wire_keys = wire_keys
        self.wire_key_node = label[:wire_nodes]
        self.wire_span = span
        self.wire_base = base

        # Join neighbouring nodes of each wire, R = Rsq * length / width
        same_wire = node_wire[1:] == node_wire[:-1]
        first = label[:wire_nodes][:-1][same_wire]
        second = label[:wire_nodes][1:][same_wire]
        piece = node_wire[:-1][same_wire]
        length = (node_along[1:] - node_along[:-1])[same_wire]
        sheet = np.array([self.sheet.get(name, np.nan) for name in self.layer_names])
        conductance = wires["width"][piece] / (sheet[wires["layer"][piece]] * length)
        edge_first, edge_second, edge_conductance = [first], [second], [conductance]

        # Join the via ends, R = Rcut / cuts
        via_resistance = np.array([self.via_resistance.get(name, np.nan) for name in self.layer_names])
        count = len(point_vias)
        edge_first.append(point_node[via_points:via_points + count])
        edge_second.append(point_node[via_points + count:via_points + 2 * count])
        edge_conductance.append(vias["cuts"][point_vias] / via_resistance[vias["cut"][point_vias]])
        if spread_rows is not None:
            count = len(spread_rows["x"])
            edge_first.append(point_node[spread_first:spread_first + count])
            edge_second.append(point_node[spread_first + count:spread_first + 2 * count])
            edge_conductance.append(spread_rows["share"] * vias["cuts"][spread_rows["via"]]
                                    / via_resistance[vias["cut"][spread_rows["via"]]])
        self.edge_first = np.concatenate(edge_first)
        self.edge_second = np.concatenate(edge_second)
        self.edge_conductance = np.concatenate(edge_conductance)
        if not np.all(np.isfinite(self.edge_conductance)):
            bad = sorted({self.layer_names[layer] for layer in wires["layer"][piece][~np.isfinite(conductance)]}
                         | {self.layer_names[layer] for layer in vias["cut"] if np.isnan(via_resistance[layer])})
            raise CheckError(f"no resistance for {', '.join(bad)}")
        loop = self.edge_first == self.edge_second
        self.edge_first, self.edge_second, self.edge_conductance = (
            self.edge_first[~loop], self.edge_second[~loop], self.edge_conductance[~loop])
        self.feed_node = point_node[feed_first:feed_first + len(feeds)]
        self.landings = (vias, point_vias, via_points, point_node)
        say(f"{node_count} nodes, {len(self.edge_first)} resistors")

    def spread_vias(self, chosen, vias, lower_group, upper_group, points):
        if not len(chosen):
            return None
        box = vias["box"][chosen]
        horizontal = (box[:, 2] - box[:, 0]) >= (box[:, 3] - box[:, 1])
        centre = np.where(horizontal, (box[:, 1] + box[:, 3]) / 2, (box[:, 0] + box[:, 2]) / 2).round().astype(np.int64)
        low = np.where(horizontal, box[:, 0], box[:, 1]).round().astype(np.int64)
        high = np.where(horizontal, box[:, 2], box[:, 3]).round().astype(np.int64)
        width = np.maximum(np.where(horizontal, box[:, 3] - box[:, 1], box[:, 2] - box[:, 0]).round().astype(np.int64), 2)
        count = len(chosen)
        # Find the points on each array, on both layers
        found_via, found_along = [], []
        for group in (lower_group[chosen], upper_group[chosen]):
            on_point, on_via, along = locate(points[:, 0], points[:, 1], points[:, 2], group, horizontal, centre,
                                             low, high, width, np.zeros(count, dtype=np.int64))
            found_via.append(on_via)
            found_along.append(along)
        index = np.concatenate(found_via + [np.arange(count), np.arange(count)])
        along = np.concatenate(found_along + [low, high])
        span = int(high.max() - low.min() + 2)
        keys = np.unique(index * span + (along - low.min()))
        index = keys // span
        along = keys % span + low.min()

        # Give each joint the cuts of its share of the length
        same_before = np.r_[False, index[1:] == index[:-1]]
        same_after = np.r_[index[1:] == index[:-1], False]
        before = np.where(same_before, (along + np.r_[along[:1], along[:-1]]) / 2, low[index])
        after = np.where(same_after, (along + np.r_[along[1:], along[-1:]]) / 2, high[index])
        share = (after - before) / np.maximum(high[index] - low[index], 1)
        x = np.where(horizontal[index], along, centre[index])
        y = np.where(horizontal[index], centre[index], along)
        via = chosen[index]
        return {"via": via, "x": x, "y": y, "share": share, "domain": vias["domain"][via],
                "lower_group": lower_group[via], "upper_group": upper_group[via]}

    def rail_nodes(self, wire, along, current):
        """Split each current between the two nodes of its wire that enclose the position."""
        keys = wire * self.wire_span + (along - self.wire_base)
        right = np.searchsorted(self.wire_keys, keys, "left")
        right = np.minimum(right, len(self.wire_keys) - 1)
        left = np.maximum(right - 1, 0)
        exact = self.wire_keys[right] == keys
        left_along = self.wire_keys[left] % self.wire_span + self.wire_base
        right_along = self.wire_keys[right] % self.wire_span + self.wire_base
        left_ok = self.wire_keys[left] // self.wire_span == wire
        fraction = np.where(exact | ~left_ok, 1.0, (along - left_along) / np.maximum(right_along - left_along, 1))
        nodes = np.concatenate([self.wire_key_node[right], self.wire_key_node[left]])
        currents = np.concatenate([current * fraction, current * (1 - fraction)])
        return nodes, currents


def read_power(path, name_column, power_column):
    """Power (W) of each instance of a tab-separated file with a header row."""
    lines = Path(path).read_text().splitlines()
    rows = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not rows:
        raise CheckError(f"{path} is empty")
    header = rows[0][1].rstrip("\r").split("\t")
    for column in (name_column, power_column):
        if column not in header:
            raise CheckError(f"{path} has no column {column!r}; its columns are {', '.join(header)}")
    name_index = header.index(name_column)
    power_index = header.index(power_column)
    power = {}
    for number, line in rows[1:]:
        fields = line.rstrip("\r").split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, {len(header)} expected")
            value = float(fields[power_index])
        except ValueError as error:
            raise CheckError(f"{path} line {number} cannot be read ({error}): {line[:120]}")
        name = fields[name_index].replace("\\", "")
        if name in power:
            raise CheckError(f"{path} line {number} repeats instance {name}")
        power[name] = value
    return power


def add_macro_power(path, power, name_column, cell_column, extra):
    """Add a fixed power (W) to every instance of the named cells, which the file leaves out."""
    if not extra:
        return 0.0
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    header = lines[0].rstrip("\r").split("\t")
    if cell_column not in header:
        raise CheckError(f"{path} has no column {cell_column!r} for the macros' own power")
    name_index = header.index(name_column)
    cell_index = header.index(cell_column)
    added = 0.0
    for line in lines[1:]:
        fields = line.rstrip("\r").split("\t")
        if fields[cell_index] in extra:
            power[fields[name_index].replace("\\", "")] += extra[fields[cell_index]]
            added += extra[fields[cell_index]]
    return added


def place_cells(layout, power, macros, skip):
    """Split the listed instances into rail cells and macros, with their boxes in the layout's own coordinates."""
    components = layout.components
    index = {name: position for position, name in enumerate(components["name"])}
    cells, blocks = [], []
    missing, no_master, skipped, zero = [], [], 0, 0
    for name, watts in power.items():
        if name in skip or name.split("/")[0] in skip:
            skipped += 1
            continue
        if watts == 0:
            zero += 1
            continue
        position = index.get(name)
        if position is None:
            missing.append(name)
            continue
        master = components["master"][position]
        if master not in macros or macros[master]["size"] is None:
            no_master.append(f"{name} ({master})")
            continue
        width, height = (round(size * layout.units) for size in macros[master]["size"])
        if components["orient"][position] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = components["x"][position], components["y"][position]
        if macros[master]["class"] == "BLOCK":
            blocks.append((x, y, x + width, y + height, watts, name, master))
        else:
            cells.append((x, y, x + width, y + height, watts))
    if no_master:
        raise CheckError(f"{len(no_master)} instances of {layout.design} have no LEF size, such as {no_master[0]}")
    if missing:
        say(f"{layout.design}: {len(missing)} instances of the power file are not in the DEF, "
            f"{sum(power[name] for name in missing) * 1e3:.4f} mW, such as {missing[0]}")
    say(f"{layout.design}: {len(cells)} cells and {len(blocks)} macros with power, {zero} at zero, "
        f"{skipped} partition rows skipped")
    cell_array = np.array(cells, dtype=float).reshape(-1, 5)
    return cell_array, blocks


def find_rails(layout, cells, net, rail_layer):
    """The M1 rail of the net on the bottom or top edge of each cell's row: wire index and position."""
    wires = layout.wires[net]
    chosen = np.nonzero((wires[:, 0] == rail_layer) & (wires[:, 3] == wires[:, 5]) & (wires[:, 2] != wires[:, 4]))[0]
    y = wires[chosen, 3]
    low = np.minimum(wires[chosen, 2], wires[chosen, 4])
    high = np.maximum(wires[chosen, 2], wires[chosen, 4])
    order = np.lexsort((low, y))
    chosen, y, low, high = chosen[order], y[order], low[order], high[order]
    centre_x = np.round((cells[:, 0] + cells[:, 2]) / 2).astype(np.int64)
    wire = np.full(len(cells), -1, dtype=np.int64)
    if len(chosen) and len(cells):
        base = min(y.min(), int(cells[:, 1].min())) - 1
        span = max(high.max(), int(cells[:, 2].max())) - min(low.min(), int(cells[:, 0].min())) + 2
        floor = min(low.min(), int(cells[:, 0].min())) - 1
        keys = (y - base) * span + (low - floor)
        for edge in (cells[:, 1], cells[:, 3]):
            edge = edge.astype(np.int64)
            found = np.searchsorted(keys, (edge - base) * span + (centre_x - floor), "right") - 1
            for step in (0, 1):
                candidate = np.clip(found - step, 0, len(keys) - 1)
                ok = ((wire < 0) & (found - step >= 0) & (y[candidate] == edge)
                      & (low[candidate] <= centre_x) & (centre_x <= high[candidate]))
                wire[ok] = chosen[candidate[ok]]
    return wire, centre_x


def macro_nodes(model, net_index, box):
    """Nodes of the net inside the box on the lowest layer there, or the nearest nodes if none is inside."""
    net = np.nonzero(model.node_net == net_index)[0]
    x, y = model.node_x[net], model.node_y[net]
    inside = net[(x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])]
    if len(inside):
        lowest = model.node_layer[inside].min()
        return inside[model.node_layer[inside] == lowest], lowest
    gap = np.hypot(np.maximum(np.maximum(box[0] - x, x - box[2]), 0), np.maximum(np.maximum(box[1] - y, y - box[3]), 0))
    return net[gap == gap.min()], -1


def wire_index_in_model(layout, net, nets, local_wire):
    """Index of a layout's wire of the net among its wires of all nets, as the model stacks them."""
    before = sum(len(layout.wires[other]) for other in nets[:nets.index(net)])
    return before + local_wire


def net_system(model, net_index, feeds):
    """Conductance matrix of one net, its feed nodes, and the nodes that reach no feed point."""
    nodes = np.nonzero(model.node_net == net_index)[0]
    local = np.full(len(model.node_net), -1, dtype=np.int64)
    local[nodes] = np.arange(len(nodes))
    chosen = local[model.edge_first] >= 0
    size = len(nodes)
    first = local[model.edge_first[chosen]]
    second = local[model.edge_second[chosen]]
    adjacency = sparse.coo_matrix((model.edge_conductance[chosen], (first, second)), shape=(size, size)).tocsr()
    adjacency = adjacency + adjacency.T
    feed = np.unique(local[feeds])
    _, component = connected_components(adjacency, directed=False)
    fed = np.zeros(component.max() + 1, dtype=bool)
    fed[component[feed]] = True
    return {"nodes": nodes, "local": local, "adjacency": adjacency, "feed": feed, "islands": np.nonzero(~fed[component])[0]}


def solve(system, loads):
    size = len(system["nodes"])
    current = np.zeros(size)
    np.add.at(current, system["local"][loads[0]], loads[1])
    adjacency = system["adjacency"]
    laplacian = sparse.diags(np.asarray(adjacency.sum(axis=1)).ravel()) - adjacency
    free = np.ones(size, dtype=bool)
    free[system["feed"]] = False
    matrix = laplacian[free][:, free].tocsc()
    rhs = current[free]
    drop = np.zeros(size)
    if not np.any(rhs):
        say("no load on this net")
        return drop
    start = time.time()
    drop[free] = spsolve(matrix, rhs, permc_spec="MMD_AT_PLUS_A")
    residual = np.linalg.norm(matrix @ drop[free] - rhs) / np.linalg.norm(rhs)
    say(f"{size} nodes, {len(system['feed'])} feed nodes, solved in {time.time() - start:.1f} s, "
        f"relative residual {residual:.1e}")
    if not residual <= 1e-9:
        raise CheckError(f"the solution's relative residual {residual:.1e} is above 1e-9")
    return drop


def read_feeds(path, nets):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    sources = table.get("power", table).get("sources", {})
    feeds = {}
    for net in nets:
        if not sources.get(net):
            raise CheckError(f"{path} has no sources for {net}")
        feeds[net] = sources[net]
    return feeds


def project_feeds(model, feeds, layer_index, units):
    """Put each feed point on the nearest wire of its net and layer, within FEED_DISTANCE."""
    rows = []
    wires = model.wire_table
    far = []
    for net_index, net in enumerate(model.nets):
        for layer, x, y in feeds[net]:
            layer_number = layer_index[layer]
            chosen = np.nonzero((wires["net"] == net_index) & (wires["layer"] == layer_number))[0]
            if not len(chosen):
                raise CheckError(f"no {layer} wire of {net} for the feed point at ({x}, {y})")
            px, py = round(x * units), round(y * units)
            horizontal = wires["horizontal"][chosen]
            along = np.where(horizontal, px, py)
            across = np.where(horizontal, py, px)
            position = np.clip(along, wires["low"][chosen], wires["high"][chosen])
            beside = np.maximum(np.abs(across - wires["centre"][chosen]) - wires["width"][chosen] / 2, 0)
            gap = np.hypot(along - position, beside)
            best = int(np.argmin(gap))
            if gap[best] > FEED_DISTANCE * units:
                far.append(f"{net} at ({x}, {y}), {gap[best] / units:.2f} um from the nearest {layer} wire")
                continue
            wire = chosen[best]
            point = (position[best], wires["centre"][wire]) if horizontal[best] else (wires["centre"][wire], position[best])
            rows.append((net_index, layer_number, *point))
    if far:
        raise CheckError(f"{len(far)} feed points are more than {FEED_DISTANCE} um from a wire of their net, "
                         f"such as {far[0]}")
    return np.array(rows, dtype=np.int64)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Static IR drop of the top and its partition copies")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", help="the partition's DEF, copied into every instance of it")
    parser.add_argument("--top-power", required=True, help="instance power (W) of the top, tab-separated")
    parser.add_argument("--part-power", help="instance power (W) of the partition, names relative to it")
    parser.add_argument("--name-column", default="instance")
    parser.add_argument("--power-column", default="total_power")
    parser.add_argument("--sources", default="signoff/ssu_top.power.toml")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--part-power-scale", type=float, default=1.0)
    parser.add_argument("--cell-column", default="cell")
    parser.add_argument("--macro-power-from", metavar="TOML", help="a limits file whose [power] macro_mw gives macro powers")
    parser.add_argument("--macro-power", action="append", default=[], metavar="CELL=MW",
                        help="power of every instance of a macro beyond the file's, in mW")
    parser.add_argument("--top-limit", type=float, default=2.2, help="percent of the supply, the top's share")
    parser.add_argument("--unit-limit", type=float, default=3.0, help="percent of the supply, the whole unit")
    parser.add_argument("--lumped-vias", action="store_true", help="join every via array at its centre only")
    parser.add_argument("--out", help="folder for summary.json and worst_nodes.csv")
    args = parser.parse_args(argv)
    try:
        return run(args)
    except (CheckError, OSError) as error:
        print(f"ir_spread: {error}")
        print("ir_spread: FAIL")
        return 1


def run(args):
    nets = args.nets.split(",")
    platform = Path(args.platform)

    # Read the power files
    if args.part_def and not args.part_power:
        raise CheckError("--part-power is needed with --part-def")
    top_power = read_power(args.top_power, args.name_column, args.power_column)
    part_power = read_power(args.part_power, args.name_column, args.power_column) if args.part_def else {}
    extra = {}
    if args.macro_power_from:
        import tomllib
        limits = tomllib.loads(Path(args.macro_power_from).read_text())
        for cell, milliwatts in limits.get("power", {}).get("macro_mw", {}).items():
            extra[cell] = float(milliwatts) * 1e-3
        if not extra:
            raise CheckError(f"{args.macro_power_from} has no [power] macro_mw")
    for item in args.macro_power:
        cell, _, milliwatts = item.partition("=")
        try:
            extra[cell] = float(milliwatts) * 1e-3
        except ValueError:
            raise CheckError(f"--macro-power {item} is not CELL=MW")
    for path, power in ((args.top_power, top_power), (args.part_power, part_power)):
        if power:
            added = add_macro_power(path, power, args.name_column, args.cell_column, extra)
            if added:
                say(f"{added * 1e3:.3f} mW of macro power added to the instances of {path}")
    say(f"{len(top_power)} instances with {sum(top_power.values()) * 1e3:.3f} mW in {args.top_power}")
    if args.part_def:
        say(f"{len(part_power)} instances with {sum(part_power.values()) * 1e3:.3f} mW in {args.part_power}")

    # Read the technology
    layers = read_layers(platform / TECH_LEF)
    layer_names = [layer["name"] for layer in layers]
    layer_index = {name: index for index, name in enumerate(layer_names)}
    sheet, via_resistance, notes = read_rc(platform / RC_FILE, layers)
    macros = read_macros(sorted((platform / "lef").glob("*.lef")))
    lef_vias = read_lef_vias(platform / TECH_LEF)
    say(f"{len(macros)} cells and macros in the LEFs of {platform}")

    # Read the layouts
    layer_types = {layer["name"]: layer["type"] for layer in layers}
    top = Layout(args.top_def, nets, lef_vias, layer_types)
    part = Layout(args.part_def, nets, lef_vias, layer_types) if args.part_def else None
    instances = []
    if part is not None:
        components = top.components
        instances = [position for position, master in enumerate(components["master"]) if master == part.design]
        if not instances:
            raise CheckError(f"{args.top_def} places no {part.design}")
        if top.units % part.units:
            raise CheckError(f"the DEF units of {part.design} ({part.units}) do not divide the top's ({top.units})")
    units = top.units
    part_names = [top.components["name"][position] for position in instances]

    # Build the grid with a copy of the partition in every instance
    model = Model(nets, layer_names, sheet, via_resistance)
    top_offset = model.add(top, identity(top), 0)
    placements = []
    part_offsets = []
    for number, position in enumerate(instances):
        placement = Placement(part.box, top.components["x"][position], top.components["y"][position],
                              top.components["orient"][position], top.units // part.units)
        placements.append(placement)
        part_offsets.append(model.add(part, placement, number + 1))
        model.domains.append(part_names[number])
        say(f"{part_names[number]} at ({top.components['x'][position] / units:.3f}, "
            f"{top.components['y'][position] / units:.3f}) {top.components['orient'][position]}")
    model.stack()
    feeds = project_feeds(model, read_feeds(args.sources, nets), layer_index, units)
    model.build(feeds, args.lumped_vias, units)

    # Print the resistances
    wire_layers = sorted(set(model.wire_table["layer"].tolist()))
    cut_layers = sorted(set(model.via_table["cut"].tolist()))
    say("resistances used:")
    for layer in wire_layers:
        say(f"  {layer_names[layer]:4} {sheet[layer_names[layer]]:9.4f} ohm/sq")
    for layer in cut_layers:
        say(f"  {layer_names[layer]:4} {via_resistance.get(layer_names[layer], float('nan')):9.4f} ohm a cut")
    for layer in wire_layers:
        if layer_names[layer] in notes:
            say(f"  note: {notes[layer_names[layer]]}")

    # Count the top's landings on each partition
    vias, point_vias, via_points, point_node = model.landings
    top_vias = vias["domain"][point_vias] == 0
    landed = point_node[via_points:via_points + len(point_vias)]
    for number, name in enumerate(part_names):
        counts = []
        for net_index, net in enumerate(nets):
            hits = landed[top_vias & (vias["net"][point_vias] == net_index)]
            counts.append(f"{len(np.unique(hits[model.node_domain[hits] == number + 1]))} {net}")
        say(f"{name}: the top's vias land on {' and '.join(counts)} partition nodes")

    # Place the loads
    rail_layer = layer_index[layer_names[[layer["type"] for layer in layers].index("ROUTING")]]
    node_loads = {net: ([], [], []) for net in nets}
    failures = []
    # Skip the top's rows for the partitions, whose cells come from the partition's own file
    levels = [(top, top_power, set(part_names), [(identity(top), top_offset, 0)], 1.0)]
    if part is not None:
        copies = [(placements[number], part_offsets[number], number + 1) for number in range(len(instances))]
        levels.append((part, part_power, set(), copies, args.part_power_scale))
    expected = {0: sum(watts for name, watts in top_power.items()
                       if not (name in part_names or name.split("/")[0] in part_names)) / args.volts}
    for number in range(len(instances)):
        expected[number + 1] = sum(part_power.values()) * args.part_power_scale / args.volts
    for layout, power, skip, copies, scale in levels:
        cells, blocks = place_cells(layout, power, macros, skip)
        for net_index, net in enumerate(nets):
            wire, centre_x = find_rails(layout, cells, net, rail_layer)
            lost = wire < 0
            if lost.any():
                x, y = cells[lost][0, :2] / layout.units
                failures.append(f"{int(lost.sum())} cells of {layout.design} have no {layer_names[rail_layer]} rail "
                                f"of {net} on their row, such as one at ({x:.3f}, {y:.3f})")
            rail_y = layout.wires[net][np.maximum(wire, 0), 3]
            current = cells[:, 4] / args.volts * scale
            for placement, offset, domain in copies:
                gx, gy = placement.point(centre_x[~lost], rail_y[~lost])
                global_wire = offset + wire_index_in_model(layout, net, nets, wire[~lost])
                along = np.where(model.wire_table["horizontal"][global_wire], gx, gy)
                nodes, amps = model.rail_nodes(global_wire, along, current[~lost])
                node_loads[net][0].append(nodes)
                node_loads[net][1].append(amps)
                node_loads[net][2].append(np.full(len(nodes), domain))

            # Spread each macro equally over its nodes on the lowest layer inside it
            used = {}
            for x1, y1, x2, y2, watts, name, master in blocks:
                for placement, offset, domain in copies:
                    ax, ay = placement.point(np.array([x1, x2]), np.array([y1, y2]))
                    inside, lowest = macro_nodes(model, net_index, (ax.min(), ay.min(), ax.max(), ay.max()))
                    used.setdefault((master, lowest), []).append(len(inside))
                    node_loads[net][0].append(inside)
                    node_loads[net][1].append(np.full(len(inside), watts / args.volts * scale / len(inside)))
                    node_loads[net][2].append(np.full(len(inside), domain))
            for (master, lowest), counts in sorted(used.items()):
                where = f"on {layer_names[lowest]}" if lowest >= 0 else "nearest, none inside"
                say(f"{layout.design} {net}: {len(counts)} {master} loaded at {min(counts)} to {max(counts)} nodes {where}")

    # Check the loaded current against the power files
    loads = {}
    for net in nets:
        nodes = np.concatenate(node_loads[net][0]) if node_loads[net][0] else np.zeros(0, dtype=np.int64)
        amps = np.concatenate(node_loads[net][1]) if node_loads[net][1] else np.zeros(0)
        domain = np.concatenate(node_loads[net][2]) if node_loads[net][2] else np.zeros(0, dtype=np.int64)
        loads[net] = (nodes, amps)
        for number, name in enumerate(model.domains):
            loaded = amps[domain == number].sum()
            wanted = expected[number]
            agree = abs(loaded - wanted) <= 1e-3 * wanted if wanted > 0 else loaded == 0
            say(f"{net} {name}: {loaded * 1e3:.4f} mA loaded, {wanted * 1e3:.4f} mA in the power file"
                f"{'' if agree else ' (disagree)'}")
            if not agree:
                failures.append(f"{net} {name}: the loaded current {loaded * 1e3:.4f} mA disagrees with the power file's "
                                f"{wanted * 1e3:.4f} mA by more than 0.1%")
        total = sum(expected.values())
        say(f"{net}: {amps.sum() * 1e3:.4f} mA loaded in all, {total * 1e3:.4f} mA in the power files")
    if failures:
        raise CheckError("; ".join(failures))

    # Check that every node reaches a feed point
    systems = {}
    for net_index, net in enumerate(nets):
        system = net_system(model, net_index, model.feed_node[feeds[:, 0] == net_index])
        islands = system["nodes"][system["islands"]]
        if len(islands):
            where = ", ".join(f"{layer_names[model.node_layer[node]]} ({model.node_x[node] / units:.3f}, "
                              f"{model.node_y[node] / units:.3f}) in {model.domains[model.node_domain[node]]}"
                              for node in islands[:3])
            failures.append(f"{len(islands)} nodes of {net} are not connected to a feed point, such as {where}")
        systems[net] = system
    if failures:
        raise CheckError("; ".join(failures))

    # Solve each net
    results = {}
    worst_rows = []
    for net in nets:
        say(f"solving {net}")
        nodes = systems[net]["nodes"]
        drop = solve(systems.pop(net), loads[net])
        results[net] = summarize(model, drop, nodes, args, units)
        for node_local in np.argsort(-drop)[:WORST_ROWS]:
            node = nodes[node_local]
            worst_rows.append((net, f"{drop[node_local] * 1e3:.4f}", f"{100 * drop[node_local] / args.volts:.4f}",
                               layer_names[model.node_layer[node]], f"{model.node_x[node] / units:.3f}",
                               f"{model.node_y[node] / units:.3f}", model.domains[model.node_domain[node]]))

    # Report and write the results
    passed = True
    for net in nets:
        result = results[net]
        for key, title, limit in (("top", "top's share", args.top_limit), ("unit", "whole unit", args.unit_limit)):
            worst = result[key]
            verdict = "ok" if worst["percent"] <= limit else "over"
            passed &= worst["percent"] <= limit
            say(f"{net} {title}: {worst['mv']:.3f} mV, {worst['percent']:.3f}% (limit {limit}%) {verdict}, "
                f"at {worst['layer']} ({worst['x']:.3f}, {worst['y']:.3f}) in {worst['where']}")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "summary.json").write_text(json.dumps(results, indent=2) + "\n")
        with open(out / "worst_nodes.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "drop_mv", "drop_pct", "layer", "x_um", "y_um", "where"])
            writer.writerows(worst_rows)
        say(f"wrote {out / 'summary.json'} and {out / 'worst_nodes.csv'}")
    say(f"finished in {time.time() - START:.0f} s, peak memory {peak_gb():.2f} GB")
    print(f"ir_spread: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def summarize(model, drop, nodes, args, units):
    top_share = model.node_top[nodes] | (model.node_domain[nodes] == 0)
    result = {"volts": args.volts, "part_power_scale": args.part_power_scale, "nodes": int(len(nodes))}
    for key, chosen in (("unit", np.ones(len(nodes), dtype=bool)), ("top", top_share)):
        if not chosen.any():
            continue
        local = np.nonzero(chosen)[0][np.argmax(drop[chosen])]
        node = nodes[local]
        result[key] = {"mv": float(drop[local] * 1e3), "percent": float(100 * drop[local] / args.volts),
                       "layer": model.layer_names[model.node_layer[node]], "x": float(model.node_x[node] / units),
                       "y": float(model.node_y[node] / units), "where": model.domains[model.node_domain[node]]}
    return result


if __name__ == "__main__":
    sys.exit(main())

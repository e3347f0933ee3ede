#!/usr/bin/env python3
"""Hold every clock net above the leaf level of a routed cfr_top to the trunk rule."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CLOCK_PORTS = ["core_clk", "reg_clk"]
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2.0
SPACING_FACTOR = 2.0
# A trunk net drives at least one clock buffer, inverter or clock gate. Its wires below Metal4 can
# only be pin access, so each such piece may be at most STUB_UM long with both ends within STUB_UM
# of a pin of the same net; these are counted as stubs and listed apart from the trunk wires.
STUB_UM = 3.0
TOLERANCE_UM = 0.0005
# Spacing: trunk pieces on Metal4 and Metal5 against every shape of another net or object, searched in
# bins of BIN_UM; the closest neighbour is looked for within REACH_UM. Pieces wholly within STUB_UM of a
# pin of a cell on their own net are pin access and may be closer.
BIN_UM = 4.0
REACH_UM = 2.0
SAMPLE_UM = 0.05

# Clock tree cells: name pattern, clock input, output
REPEATERS = [
    (re.compile(r"sg13g2_(s?lgcp)_\d+$"), "CLK", "GCLK", "clock gate"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", "inverter"),
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", "buffer"),
    (re.compile(r"sg13g2_dlygate\w*$"), "A", "X", "buffer"),
]


def default_lefs():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    platform = flow_home / "platforms" / "ihp-sg13g2" / "lef"
    sram = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] + [sram / f"{m}.lef" for m in macros]


# Geometry: a shape is a box (x0, y0, x1, y1) or a list of polygon points, in um

ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0)}


def moved(shape, dx, dy, orient="N"):
    # Turned about the origin, then shifted
    a, b, c, d = ORIENTS.get(orient, ORIENTS["N"])
    if isinstance(shape, tuple):
        x0, y0, x1, y1 = shape
        p = (a * x0 + b * y0 + dx, c * x0 + d * y0 + dy)
        q = (a * x1 + b * y1 + dx, c * x1 + d * y1 + dy)
        return (min(p[0], q[0]), min(p[1], q[1]), max(p[0], q[0]), max(p[1], q[1]))
    return [(a * x + b * y + dx, c * x + d * y + dy) for x, y in shape]


def bounds(shape):
    if isinstance(shape, tuple):
        return shape
    xs = [p[0] for p in shape]
    ys = [p[1] for p in shape]
    return (min(xs), min(ys), max(xs), max(ys))


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def outline(shape):
    if isinstance(shape, tuple):
        x0, y0, x1, y1 = shape
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return shape


def point_segment(p, a, b):
    dx, dy = b[0] - a[0], b[1] - a[1]
    span = dx * dx + dy * dy
    t = 0.0 if span == 0 else max(0.0, min(1.0, ((p[0] - a[0]) * dx + (p[1] - a[1]) * dy) / span))
    return math.hypot(p[0] - a[0] - t * dx, p[1] - a[1] - t * dy)


def cross(o, a, b):
    return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])


def segment_gap(p, q, r, s):
    d1, d2, d3, d4 = cross(r, s, p), cross(r, s, q), cross(p, q, r), cross(p, q, s)
    if d1 * d2 < 0 and d3 * d4 < 0:
        return 0.0
    return min(point_segment(p, r, s), point_segment(q, r, s), point_segment(r, p, q), point_segment(s, p, q))


def inside(point, polygon):
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def gap(a, b):
    # Edge to edge; overlap or touching is 0
    if isinstance(a, tuple) and isinstance(b, tuple):
        return box_gap(a, b)
    pa, pb = outline(a), outline(b)
    if inside(pa[0], pb) or inside(pb[0], pa):
        return 0.0
    return min(segment_gap(pa[i - 1], pa[i], pb[j - 1], pb[j]) for i in range(len(pa)) for j in range(len(pb)))


def point_gap(point, shape):
    if isinstance(shape, tuple):
        return box_gap((point[0], point[1], point[0], point[1]), shape)
    if inside(point, shape):
        return 0.0
    return min(point_segment(point, shape[i - 1], shape[i]) for i in range(len(shape)))


def wire_shape(start, end, width, ext0, ext1):
    (x0, y0), (x1, y1) = start, end
    if (x0, y0) > (x1, y1):
        (x0, y0), (x1, y1), ext0, ext1 = (x1, y1), (x0, y0), ext1, ext0
    half = width / 2
    if y0 == y1:
        return (x0 - ext0, y0 - half, x1 + ext1, y1 + half)
    if x0 == x1:
        return (x0 - half, y0 - ext0, x1 + half, y1 + ext1)
    length = math.hypot(x1 - x0, y1 - y0)
    ux, uy = (x1 - x0) / length, (y1 - y0) / length
    a, b = (x0 - ux * ext0, y0 - uy * ext0), (x1 + ux * ext1, y1 + uy * ext1)
    nx, ny = -uy * half, ux * half
    return [(a[0] + nx, a[1] + ny), (b[0] + nx, b[1] + ny), (b[0] - nx, b[1] - ny), (a[0] - nx, a[1] - ny)]


def geometry(text):
    # LEF LAYER, RECT and POLYGON statements to (layer, shape)
    shapes = []
    layer = None
    for statement in re.sub(r"#.*", "", text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] not in ("RECT", "POLYGON") or layer is None:
            continue
        rest = words[1:]
        if rest[:1] == ["MASK"]:
            rest = rest[2:]
        if rest[:1] == ["ITERATE"]:
            continue
        values = [float(v) for v in rest]
        if words[0] == "RECT":
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
        else:
            shapes.append((layer, list(zip(values[0::2], values[1::2]))))
    return shapes


def generated_via(layers, values):
    # Metal pads of a via from a via rule's CUTSIZE, CUTSPACING, ENCLOSURE, ROWCOL, ORIGIN and OFFSET
    rows, cols = values.get("ROWCOL", (1, 1))
    cut, spacing, enclosure = values["CUTSIZE"], values["CUTSPACING"], values["ENCLOSURE"]
    origin = values.get("ORIGIN", (0.0, 0.0))
    offset = values.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
    width = cols * cut[0] + (cols - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    shapes = []
    for index, layer in ((0, layers[0]), (2, layers[2])):
        ex, ey = enclosure[index], enclosure[index + 1]
        dx, dy = origin[0] + offset[index], origin[1] + offset[index + 1]
        shapes.append((layer, (dx - width / 2 - ex, dy - height / 2 - ey, dx + width / 2 + ex, dy + height / 2 + ey)))
    return shapes


# LEF: routing layers, vias and cells

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.via_shapes = {}
        self.sizes = {}
        self.macros = {}
        self.reaching = {}
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            minimum = re.search(r"^\s*MINWIDTH\s+([\d.]+)\s*;", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
            self.layers[name] = {
                "width": float(width.group(1)),
                "min_width": float((minimum or width).group(1)),
                "min_spacing": float((table or spacing).group(1)) if (table or spacing) else None,
            }
            self.order.append(name)
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
            self.vias[match.group(1)] = layers
            self.via_shapes[match.group(1)] = geometry(match.group(2))
            rule = re.search(r"^\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2), re.M)
            if rule:
                keys = r"^\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^;]*);"
                values = {key: [float(v) for v in found.split()] for key, found in re.findall(keys, match.group(2), re.M)}
                self.vias[match.group(1)] = list(rule.groups())
                self.via_shapes[match.group(1)] = generated_via(list(rule.groups()), values)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", body, re.S | re.M):
                ports = re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin.group(2), re.S | re.M)
                pins[pin.group(1)] = [shape for port in ports for shape in geometry(port)]
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            self.macros[match.group(1)] = {
                "size": self.sizes.get(match.group(1), (0.0, 0.0)),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "obs": geometry(obs.group(1)) if obs else [],
            }

    def via_metals(self, name):
        return [layer for layer in self.vias.get(name, []) if layer in self.layers]

    def vias_on(self, layers):
        key = tuple(sorted(layers))
        if key not in self.reaching:
            self.reaching[key] = {name for name, shapes in self.via_shapes.items()
                                  if any(layer in layers for layer, _ in shapes)}
        return self.reaching[key]

    def pads(self, name, at, orient, layers):
        return [(layer, moved(shape, at[0], at[1], orient)) for layer, shape in self.via_shapes.get(name, [])
                if layer in layers]


# DEF

def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def tokens(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, library):
        text = Path(path).read_text()
        self.library = library
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        self.masters = {}
        self.boxes = {}
        self.places = {}
        self.pin_cache = {}
        self.read_components(section(text, "COMPONENTS"))
        self.ports = {}
        self.port_shapes = []
        self.read_pins(section(text, "PINS"))
        self.read_vias(section(text, "VIAS"))
        self.rules = self.read_rules(section(text, "NONDEFAULTRULES"))
        self.special = section(text, "SPECIALNETS")
        self.nets = {}
        self.read_nets(section(text, "NETS"))

    def um(self, value):
        return float(value) / self.dbu

    def read_components(self, body):
        for statement in body.split(";"):
            words = tokens(statement)
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            self.masters[name] = master
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    x, y, orient = self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5]
                    self.places[name] = (x, y, orient)
                    width, height = self.library.sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.boxes[name] = (x, y, x + width, y + height)

    def read_pins(self, body):
        for statement in body.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            rect = None
            where = None
            for index, word in enumerate(words):
                if word == "LAYER" and rect is None:
                    numbers = [w for w in words[index + 2:index + 10] if w not in "()"]
                    rect = [self.um(v) for v in numbers[:4]]
                if word in ("PLACED", "FIXED", "COVER") and where is None:
                    where = (self.um(words[index + 2]), self.um(words[index + 3]))
            if where is None:
                continue
            reach = max(abs(v) for v in rect) if rect else 0.0
            x, y = where
            self.ports[name] = (x - reach, y - reach, x + reach, y + reach)
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
            for layer, shape in self.port_geometry(words):
                self.port_shapes.append((layer, shape, net, name))

    def points(self, words, index, previous=None):
        # ( x y [ext] ) groups from index on, * taken from the point before
        found = []
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else self.um(values[0])
            y = previous[1] if values[1] == "*" else self.um(values[1])
            previous = (x, y)
            found.append((x, y, self.um(values[2]) if len(values) > 2 else None))
            index = end + 1
        return found, index

    def port_geometry(self, words):
        # Shapes of every PORT of a block pin, placed
        ports = [[[], None]]
        for index, word in enumerate(words):
            if index == 0 or words[index - 1] != "+":
                continue
            if word == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif word in ("LAYER", "POLYGON"):
                start = index + 2
                while start < len(words) and words[start] != "(":
                    start += 1
                found, _ = self.points(words, start)
                if word == "LAYER" and len(found) >= 2:
                    (x0, y0, _), (x1, y1, _) = found[:2]
                    ports[-1][0].append((words[index + 1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif word == "POLYGON" and len(found) >= 3:
                    ports[-1][0].append((words[index + 1], [(x, y) for x, y, _ in found]))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        return [(layer, moved(shape, *where)) for shapes, where in ports if where for layer, shape in shapes]

    def read_vias(self, body):
        for statement in body.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            layers = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            else:
                layers = [words[i + 1] for i, w in enumerate(words) if w in ("RECT", "POLYGON")]
            self.library.vias[words[1]] = layers
            # Metal pads from the via rule's parameters or from the listed shapes
            if "LAYERS" in words:
                values = {}
                for index, word in enumerate(words):
                    if words[index - 1] == "+" and word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                                            "OFFSET"):
                        count = {"CUTSIZE": 2, "CUTSPACING": 2, "ROWCOL": 2, "ORIGIN": 2}.get(word, 4)
                        numbers = [float(v) for v in words[index + 1:index + 1 + count]]
                        values[word] = numbers if word == "ROWCOL" else [self.um(v) for v in numbers]
                self.library.via_shapes[words[1]] = generated_via(layers, values)
            else:
                shapes = []
                for index, word in enumerate(words):
                    if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                        start = index + 2
                        while start < len(words) and words[start] != "(":
                            start += 1
                        found = [(x, y) for x, y, _ in self.points(words, start)[0]]
                        if word == "RECT":
                            (x0, y0), (x1, y1) = found[:2]
                            shapes.append((words[index + 1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                        else:
                            shapes.append((words[index + 1], found))
                self.library.via_shapes[words[1]] = shapes

    def read_rules(self, body):
        rules = {}
        for statement in body.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            layers = {}
            for index, word in enumerate(words):
                if word == "LAYER" and index + 1 < len(words):
                    entry = {}
                    for key in ("WIDTH", "SPACING"):
                        rest = words[index + 2:index + 8]
                        if key in rest:
                            entry[key.lower()] = self.um(rest[rest.index(key) + 1])
                    layers[words[index + 1]] = entry
            rules[words[1]] = layers
        return rules

    def read_nets(self, body):
        # Connections now, routing only for the nets that are judged
        for statement in body.split(";"):
            head = statement.split("+", 1)[0]
            words = tokens(head)
            if len(words) < 2 or words[0] != "-":
                continue
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                inner = words[index + 1:end]
                if len(inner) >= 2:
                    pins.append((unescape(inner[0]), inner[1]))
                index = end + 1
            self.nets[unescape(words[1])] = {"pins": pins, "text": statement}

    def routing(self, name):
        net = self.nets[name]
        if "routes" in net:
            return net
        words = tokens(net["text"])
        net["rule"] = None
        net["routes"] = []
        route = None
        index = words.index("+") if "+" in words else len(words)
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1] if index + 1 < len(words) else ""
                if key == "NONDEFAULTRULE":
                    net["rule"] = words[index + 2]
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    route = [words[index + 2]]
                    net["routes"].append(route)
                    index += 3
                    continue
                route = None
                index += 2
                continue
            if word == "NEW" and route is not None:
                route = [words[index + 1]]
                net["routes"].append(route)
                index += 2
                continue
            if route is not None:
                route.append(word)
            index += 1
        return net

    # Routing statements to wires, patches and vias
    def pieces(self, name, layers=None):
        # With layers, routing statements that neither lie on nor reach those layers are skipped
        net = self.routing(name)
        rule = self.rules.get(net["rule"], {}) if net["rule"] else {}
        reaching = self.library.vias_on(layers) if layers else None
        for route in net["routes"]:
            if layers and route[0] not in layers and not any(word in reaching for word in route):
                continue
            layer = route[0]
            width = rule.get(layer, {}).get("width", self.library.layers.get(layer, {}).get("width", 0.0))
            previous = None
            previous_ext = None
            index = 1
            virtual = False
            while index < len(route):
                word = route[index]
                if word in ("TAPER",):
                    width = self.library.layers.get(layer, {}).get("width", 0.0)
                    index += 1
                    continue
                if word == "TAPERRULE":
                    taper = self.rules.get(route[index + 1], {})
                    width = taper.get(layer, {}).get("width", self.library.layers.get(layer, {}).get("width", 0.0))
                    index += 2
                    continue
                if word in ("STYLE", "MASK", "SHAPE"):
                    index += 2
                    continue
                if word == "VIRTUAL":
                    virtual = True
                    index += 1
                    continue
                if word == "RECT":
                    numbers = [self.um(v) for v in route[index + 2:index + 6]]
                    x, y = previous
                    yield {"kind": "patch", "layer": layer, "width": None,
                           "box": (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])}
                    index += 7
                    continue
                if word == "(":
                    end = route.index(")", index)
                    values = route[index + 1:end]
                    x = previous[0] if values[0] == "*" else self.um(values[0])
                    y = previous[1] if values[1] == "*" else self.um(values[1])
                    point = (x, y)
                    ext = self.um(values[2]) if len(values) > 2 else None
                    if previous is not None and point != previous and not virtual:
                        yield {"kind": "wire", "layer": layer, "width": width, "ends": (previous, point),
                               "ext": (previous_ext, ext)}
                    virtual = False
                    previous = point
                    previous_ext = ext
                    index = end + 1
                    continue
                if word in ORIENTS:
                    index += 1
                    continue
                metals = self.library.via_metals(word)
                orient = route[index + 1] if index + 1 < len(route) and route[index + 1] in ORIENTS else "N"
                yield {"kind": "via", "name": word, "layers": metals, "at": previous, "orient": orient}
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                    width = rule.get(layer, {}).get("width", self.library.layers.get(layer, {}).get("width", 0.0))
                index += 1

    def special_shapes(self, layers):
        # SPECIALNETS wires (ends flush unless a point gives its extension), vias, RECT and POLYGON on layers
        for statement in self.special.split(";"):
            words = tokens(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = unescape(words[1])
            use = words[words.index("USE") + 1] if "USE" in words[:-1] else ""
            what = f"supply {name}" if use in ("POWER", "GROUND") else f"special net {name}"
            layer, width, shape, previous, route = None, 0.0, None, None, False
            index = 2
            while index < len(words):
                word = words[index]
                key = words[index + 1] if index + 1 < len(words) else ""
                if word == "+" and key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    at = index + (3 if key == "SHIELD" else 2)
                    layer, width, shape, previous, route = words[at], self.um(words[at + 1]), None, None, True
                    index = at + 2
                elif word == "NEW" and route:
                    layer, width, shape, previous = words[index + 1], self.um(words[index + 2]), None, None
                    index += 3
                elif word == "+" and key == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif word == "+" and key in ("STYLE", "MASK"):
                    index += 3
                elif word == "+" and key in ("RECT", "POLYGON"):
                    where = words[index + 2]
                    start = index + 3
                    while start < len(words) and words[start] != "(":
                        start += 1
                    found, index = self.points(words, start)
                    points = [(x, y) for x, y, _ in found]
                    route = False
                    if where in layers and key == "RECT" and len(points) >= 2:
                        (x0, y0), (x1, y1) = points[:2]
                        yield where, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), name, f"{what} rect"
                    elif where in layers and key == "POLYGON" and len(points) >= 3:
                        yield where, points, name, f"{what} polygon"
                elif word == "+":
                    route = False
                    index += 2
                elif not route:
                    index += 1
                elif word == "(":
                    found, index = self.points(words, index, previous)
                    for x, y, ext in found:
                        if previous is not None and (x, y) != previous[:2] and layer in layers:
                            yield layer, wire_shape(previous[:2], (x, y), width, previous[2] or 0.0, ext or 0.0), \
                                name, f"{what} {(shape or 'wire').lower()}"
                        previous = (x, y, ext)
                elif word in self.library.via_shapes and previous is not None:
                    orient, columns, rows, step = "N", 1, 1, (0.0, 0.0)
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    if index + 6 < len(words) and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step = (self.um(words[index + 5]), self.um(words[index + 6]))
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            at = (previous[0] + column * step[0], previous[1] + row * step[1])
                            for where, pad in self.library.pads(word, at, orient, layers):
                                yield where, pad, name, f"{what} via {word}"
                else:
                    index += 1


# Clock trees from the ports

def repeater(master):
    for pattern, clock_pin, output_pin, kind in REPEATERS:
        if pattern.match(master):
            return clock_pin, output_pin, kind
    return None


def trace_trees(design):
    pin_net = {}
    for name, net in design.nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name

    trees = {}
    for port in CLOCK_PORTS:
        start = None
        for name, net in design.nets.items():
            if ("PIN", port) in net["pins"]:
                start = name
                break
        if start is None:
            trees[port] = None
            continue
        seen = {}
        queue = [(start, 0)]
        while queue:
            name, level = queue.pop(0)
            if name in seen:
                continue
            loads = {"repeaters": [], "sinks": [], "other": []}
            for inst, pin in design.nets[name]["pins"]:
                if inst == "PIN":
                    continue
                master = design.masters.get(inst, "")
                found = repeater(master)
                if found and pin == found[0]:
                    loads["repeaters"].append((inst, master, found[2]))
                    onward = pin_net.get((inst, found[1]))
                    if onward:
                        queue.append((onward, level + 1))
                elif found and pin == found[1]:
                    continue
                elif "CLK" in pin.upper():
                    loads["sinks"].append((inst, master))
                else:
                    loads["other"].append((inst, pin))
            seen[name] = {"level": level, **loads}
        # A clock gate that drives registers alone, with no tree behind it, is a leaf like a register.
        for name, info in seen.items():
            for entry in list(info["repeaters"]):
                inst, master, kind = entry
                onward = pin_net.get((inst, "GCLK"))
                if kind == "clock gate" and onward in seen and not seen[onward]["repeaters"]:
                    info["repeaters"].remove(entry)
                    info["sinks"].append((inst, master))
                    info.setdefault("leaf_gates", []).append(inst)
        trees[port] = seen
    return trees


# Judging

def distance_to_box(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def near_pin(design, net, point):
    boxes = []
    for inst, pin in design.nets[net]["pins"]:
        box = design.ports.get(pin) if inst == "PIN" else design.boxes.get(inst)
        if box:
            boxes.append(box)
    return any(distance_to_box(point, box) <= STUB_UM + TOLERANCE_UM for box in boxes)


def judge(design, trunk_nets):
    rows = []
    misses = []
    for net in sorted(trunk_nets):
        for piece in design.pieces(net):
            if piece["kind"] == "via":
                verdict = "ok" if piece["layers"] else "via not in the LEF or DEF"
                rows.append((net, "via", piece["name"], "-".join(piece["layers"]), None, None, piece["at"], piece["at"],
                             verdict))
                if not piece["layers"]:
                    misses.append((net, "via", piece["name"], 0.0, (piece["at"], piece["at"]), verdict))
                continue
            layer = piece["layer"]
            minimum = design.library.layers.get(layer, {}).get("min_width", 0.0)
            if piece["kind"] == "patch":
                box = piece["box"]
                ends = ((box[0], box[1]), (box[2], box[3]))
                length = max(box[2] - box[0], box[3] - box[1])
                width = min(box[2] - box[0], box[3] - box[1])
            else:
                ends = piece["ends"]
                length = abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1])
                width = piece["width"]
            if layer in TRUNK_LAYERS:
                if piece["kind"] == "patch":
                    verdict = "ok"
                    kind = "patch"
                elif width + TOLERANCE_UM >= WIDTH_FACTOR * minimum:
                    verdict = "ok"
                    kind = "trunk"
                else:
                    verdict = f"narrow: {width:.3f} um below {WIDTH_FACTOR * minimum:.3f}"
                    kind = "trunk"
            elif length <= STUB_UM + TOLERANCE_UM and all(near_pin(design, net, end) for end in ends):
                kind = "stub"
                verdict = "ok"
            else:
                kind = "lower"
                verdict = f"layer: {layer} {length:.2f} um, not a pin stub"
            rows.append((net, kind, layer, "", width, length, ends[0], ends[1], verdict))
            if verdict != "ok":
                misses.append((net, kind, layer, length, ends, verdict))
    return rows, misses


# Spacing of the trunk to other nets and objects

def piece_shape(piece):
    if piece["kind"] == "patch":
        return piece["box"]
    ext0, ext1 = (piece["width"] / 2 if ext is None else ext for ext in piece["ext"])
    return wire_shape(piece["ends"][0], piece["ends"][1], piece["width"], ext0, ext1)


def trunk_pieces(design, trunk_nets):
    # Wires, patches and via pads of the trunk on its layers
    pieces = []
    for net in sorted(trunk_nets):
        for piece in design.pieces(net, TRUNK_LAYERS):
            if piece["kind"] == "via":
                for layer, shape in design.library.pads(piece["name"], piece["at"], piece["orient"], TRUNK_LAYERS):
                    box = bounds(shape)
                    pieces.append({"net": net, "layer": layer, "kind": "via pad", "shape": shape, "box": box,
                                   "ends": ((box[0], box[1]), (box[2], box[3])), "name": piece["name"],
                                   "length": max(box[2] - box[0], box[3] - box[1])})
                continue
            if piece["layer"] not in TRUNK_LAYERS:
                continue
            shape = piece_shape(piece)
            box = bounds(shape)
            if piece["kind"] == "patch":
                ends, length = ((box[0], box[1]), (box[2], box[3])), max(box[2] - box[0], box[3] - box[1])
            else:
                (x0, y0), (x1, y1) = ends = piece["ends"]
                length = math.hypot(x1 - x0, y1 - y0)
            pieces.append({"net": net, "layer": piece["layer"], "kind": piece["kind"], "shape": shape, "box": box,
                           "ends": ends, "name": "", "length": length})
    return pieces


def placement(design, inst):
    # Shift and orientation that put a master's LEF shapes where the DEF places the instance
    x, y, orient = design.places[inst]
    macro = design.library.macros[design.masters[inst]]
    (ox, oy), (width, height) = macro["origin"], macro["size"]
    corner = moved((0.0, 0.0, width, height), 0.0, 0.0, orient)
    a, b, c, d = ORIENTS.get(orient, ORIENTS["N"])
    return x - corner[0] + a * ox + b * oy, y - corner[1] + c * ox + d * oy, orient


def pin_shapes(design, inst, pin):
    # A cell pin's LEF shapes on every layer, placed; the instance box for a master without them
    cache = design.pin_cache
    if (inst, pin) not in cache:
        macro = design.library.macros.get(design.masters.get(inst))
        shapes = macro["pins"].get(pin) if macro and inst in design.places else None
        if shapes:
            dx, dy, orient = placement(design, inst)
            cache[(inst, pin)] = [moved(shape, dx, dy, orient) for _, shape in shapes]
        else:
            cache[(inst, pin)] = [design.boxes[inst]] if inst in design.boxes else []
    return cache[(inst, pin)]


def wholly_near(shape, targets, reach):
    # Every point of the shape within reach of one of the target shapes
    corners = outline(shape)
    if not all(min(point_gap(corner, target) for target in targets) <= reach for corner in corners):
        return False
    if any(isinstance(target, tuple) and all(point_gap(corner, target) <= reach for corner in corners)
           for target in targets):
        return True
    x0, y0, x1, y1 = bounds(shape)
    columns = max(1, math.ceil((x1 - x0) / SAMPLE_UM))
    rows = max(1, math.ceil((y1 - y0) / SAMPLE_UM))
    for i in range(columns + 1):
        for j in range(rows + 1):
            point = (x0 + (x1 - x0) * i / columns, y0 + (y1 - y0) * j / rows)
            if not isinstance(shape, tuple) and point_gap(point, shape) > TOLERANCE_UM:
                continue
            if min(point_gap(point, target) for target in targets) > reach:
                return False
    return True


def pin_access(design, piece):
    reach = STUB_UM + TOLERANCE_UM
    box = piece["box"]
    for inst, pin in design.nets[piece["net"]]["pins"]:
        if inst == "PIN":
            continue
        targets = [t for t in pin_shapes(design, inst, pin) if box_gap(bounds(t), box) <= reach]
        if targets and wholly_near(piece["shape"], targets, reach):
            return f"{inst}/{pin}"
    return ""


def neighbours(design, layers, trunk_nets):
    # Every shape on layers with its owner and a name for the report
    library = design.library
    names = set(layers) | library.vias_on(layers)
    hint = re.compile("|".join(re.escape(name) for name in sorted(names, key=len, reverse=True)))
    for name, net in design.nets.items():
        if not hint.search(net["text"]):
            continue
        what = f"trunk net {name}" if name in trunk_nets else f"net {name}"
        for piece in design.pieces(name, layers):
            if piece["kind"] == "via":
                for layer, shape in library.pads(piece["name"], piece["at"], piece["orient"], layers):
                    yield layer, shape, name, f"{what} via {piece['name']}"
            elif piece["layer"] in layers:
                yield piece["layer"], piece_shape(piece), name, f"{what} {piece['kind']}"
    yield from design.special_shapes(layers)
    for layer, shape, net, name in design.port_shapes:
        if layer in layers:
            yield layer, shape, net, f"block pin {name}"
    # Pins and obstructions of placed cells and macros
    masters = {master for master, macro in library.macros.items()
               if any(layer in layers for shapes in [*macro["pins"].values(), macro["obs"]] for layer, _ in shapes)}
    insts = {inst for inst, master in design.masters.items() if master in masters and inst in design.places}
    pin_net = {}
    for name, net in design.nets.items():
        for inst, pin in net["pins"]:
            if inst in insts:
                pin_net[(inst, pin)] = name
    for inst in sorted(insts):
        macro = library.macros[design.masters[inst]]
        what = "macro" if macro["class"] == "BLOCK" else "cell"
        dx, dy, orient = placement(design, inst)
        for pin, shapes in macro["pins"].items():
            for layer, shape in shapes:
                if layer in layers:
                    yield layer, moved(shape, dx, dy, orient), pin_net.get((inst, pin), f"{inst}/{pin}"), \
                        f"{what} {inst} pin {pin}"
        for layer, shape in macro["obs"]:
            if layer in layers:
                yield layer, moved(shape, dx, dy, orient), None, f"{what} {inst} obstruction"


def measure(design, trunk_nets):
    pieces = trunk_pieces(design, trunk_nets)
    # Pieces into bins, with the reach around them
    grid = defaultdict(list)
    for index, piece in enumerate(pieces):
        x0, y0, x1, y1 = piece["box"]
        for ix in range(math.floor((x0 - REACH_UM) / BIN_UM), math.floor((x1 + REACH_UM) / BIN_UM) + 1):
            for iy in range(math.floor((y0 - REACH_UM) / BIN_UM), math.floor((y1 + REACH_UM) / BIN_UM) + 1):
                grid[(piece["layer"], ix, iy)].append(index)
    for piece in pieces:
        piece["distance"], piece["neighbour"], piece["near"] = math.inf, "", None
    # Every other shape on the layers against the pieces in its bins
    for layer, shape, owner, what in neighbours(design, TRUNK_LAYERS, trunk_nets):
        box = bounds(shape)
        found = set()
        for ix in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for iy in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                found.update(grid.get((layer, ix, iy), ()))
        for index in found:
            piece = pieces[index]
            if piece["net"] == owner or box_gap(box, piece["box"]) >= piece["distance"]:
                continue
            distance = gap(shape, piece["shape"])
            if distance < piece["distance"]:
                piece["distance"], piece["neighbour"], piece["near"] = distance, what, box
    # Verdicts
    for piece in pieces:
        limit = SPACING_FACTOR * design.library.layers[piece["layer"]]["min_spacing"]
        piece["limit"] = limit
        piece["access"] = pin_access(design, piece)
        if piece["distance"] > REACH_UM:
            piece["distance"], piece["neighbour"], piece["near"] = math.inf, "", None
        if piece["distance"] + TOLERANCE_UM >= limit:
            piece["verdict"] = "ok"
        elif piece["access"]:
            piece["verdict"] = f"pin access at {piece['access']}, {piece['distance']:.3f} um below {limit:.3f}"
        else:
            piece["verdict"] = f"spacing: {piece['distance']:.3f} um below {limit:.3f}"
    return pieces


def describe(piece):
    (x0, y0), (x1, y1) = piece["ends"]
    kind = f"via pad {piece['name']}" if piece["kind"] == "via pad" else piece["kind"]
    return (f"{piece['net']} {kind} {piece['layer']} ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f}): "
            f"spacing {piece['distance']:.3f} um to {piece['neighbour']}, below {piece['limit']:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "clock_nets.txt"))
    parser.add_argument("--spacing-report", help="spacing of every trunk piece (default: the report's name with "
                        "_spacing before the suffix)")
    args = parser.parse_args()

    library = Library(args.lef or default_lefs())
    design = Design(args.def_path, library)
    trees = trace_trees(design)
    failures = []

    print(f"Clock trunk check of {args.def_path}")
    print(f"  rule: {' and '.join(TRUNK_LAYERS)} only, width >= {WIDTH_FACTOR:g} x minimum; "
          f"lower layers only as pin stubs of up to {STUB_UM:g} um within {STUB_UM:g} um of a pin of the net")
    trunk = set()
    for port, tree in trees.items():
        if tree is None:
            failures.append(f"no net on clock port {port}")
            print(f"  {port}: no net")
            continue
        nets = [name for name, info in tree.items() if info["repeaters"]]
        trunk.update(nets)
        gates = sum(1 for info in tree.values() for _, _, kind in info["repeaters"] if kind == "clock gate")
        leaf_gates = sum(len(info.get("leaf_gates", [])) for info in tree.values())
        sinks = sum(len(info["sinks"]) for info in tree.values()) - leaf_gates
        depth = max(info["level"] for info in tree.values())
        print(f"  {port}: {len(tree)} nets, {len(nets)} above the leaf level, {gates} clock gates with a tree "
              f"behind, {leaf_gates} leaf clock gates, {sinks} clock pins, {depth} levels")
        for name, info in tree.items():
            for inst, pin in info["other"]:
                print(f"    note: {name} also reaches {inst}/{pin}, which is not a clock pin")

    rows, misses = judge(design, trunk)
    spaced = measure(design, trunk)

    # Trunk width rule as routed
    rules_used = sorted({design.routing(n)["rule"] or "(default)" for n in trunk})
    print("Non-default rules on trunk nets")
    for rule in rules_used:
        count = sum(1 for n in trunk if (design.routing(n)["rule"] or "(default)") == rule)
        if rule == "(default)":
            print(f"  {rule}: {count} nets, layer default widths")
            continue
        if rule not in design.rules:
            print(f"  {rule}: {count} nets, rule not in the DEF's NONDEFAULTRULES, spacing unchecked")
            continue
        for layer in TRUNK_LAYERS:
            entry = design.rules[rule].get(layer, {})
            limits = library.layers[layer]
            width = entry.get("width")
            spacing = entry.get("spacing")
            width_ok = width is not None and width + TOLERANCE_UM >= WIDTH_FACTOR * limits["min_width"]
            spacing_ok = spacing is not None and spacing + TOLERANCE_UM >= SPACING_FACTOR * limits["min_spacing"]
            print(f"  {rule} {layer}: width {width if width is not None else '-'} "
                  f"(>= {WIDTH_FACTOR * limits['min_width']:.3f}), spacing {spacing if spacing is not None else '-'} "
                  f"(>= {SPACING_FACTOR * limits['min_spacing']:.3f}), {count} nets")
            if not spacing_ok:
                failures.append(f"rule {rule} spacing on {layer}: {spacing} below "
                                f"{SPACING_FACTOR * limits['min_spacing']:.3f} um")
            if not width_ok:
                failures.append(f"rule {rule} width on {layer}: {width} below "
                                f"{WIDTH_FACTOR * limits['min_width']:.3f} um")

    # Summary by layer
    table = defaultdict(lambda: {"count": 0, "length": 0.0, "widths": set(), "misses": 0})
    vias = defaultdict(int)
    for net, kind, layer, cut, width, length, start, end, verdict in rows:
        if kind == "via":
            vias[(layer, cut)] += 1
            continue
        entry = table[(kind, layer)]
        entry["count"] += 1
        entry["length"] += length
        if width is not None:
            entry["widths"].add(round(width, 3))
        if verdict != "ok":
            entry["misses"] += 1
    print("Segments of trunk nets")
    print(f"  {'kind':<6} {'layer':<10} {'segments':>8} {'length um':>10} {'widths um':<16} {'misses':>6}")
    kinds = ["trunk", "patch", "stub", "lower"]
    for (kind, layer) in sorted(table, key=lambda k: (kinds.index(k[0]), library.order.index(k[1]) if k[1] in library.order else 99)):
        entry = table[(kind, layer)]
        widths = ",".join(f"{w:g}" for w in sorted(entry["widths"]))
        print(f"  {kind:<6} {layer:<10} {entry['count']:>8} {entry['length']:>10.1f} {widths:<16} {entry['misses']:>6}")
    print("Vias of trunk nets")
    for (name, layers), count in sorted(vias.items(), key=lambda item: item[0][1]):
        print(f"  {name:<24} {layers:<16} {count:>6}")

    # Spacing by layer
    limits = " and ".join(f"{layer} {SPACING_FACTOR * library.layers[layer]['min_spacing']:.3f} um"
                          for layer in TRUNK_LAYERS)
    print(f"Spacing of trunk pieces to other nets and objects on {' and '.join(TRUNK_LAYERS)} "
          f"(>= {SPACING_FACTOR:g} x minimum: {limits})")
    kinds = ["wire", "patch", "via pad"]
    access = [piece for piece in spaced if piece["access"]]
    for title, group in (("all but pin access", [piece for piece in spaced if not piece["access"]]),
                         (f"pin access, wholly within {STUB_UM:g} um of a pin of a cell on the net, may be closer",
                          access)):
        print(f"  {title}")
        print(f"    {'kind':<8} {'layer':<10} {'pieces':>7} {'length um':>10} {'closest um':>10} {'below':>6}")
        for layer in TRUNK_LAYERS:
            for kind in kinds + ["all"]:
                chosen = [p for p in group if p["layer"] == layer and kind in ("all", p["kind"])]
                if not chosen and kind != "all":
                    continue
                closest = min((p["distance"] for p in chosen), default=math.inf)
                below = sum(1 for p in chosen if p["distance"] + TOLERANCE_UM < p["limit"])
                closest_text = "-" if closest == math.inf else f"{closest:.3f}"
                print(f"    {kind:<8} {layer:<10} {len(chosen):>7} {sum(p['length'] for p in chosen):>10.1f} "
                      f"{closest_text:>10} {below:>6}")
    close = [piece for piece in access if piece["distance"] + TOLERANCE_UM < piece["limit"]]
    for piece in close[:20]:
        print(f"  close at pin {piece['access']}: {describe(piece)}")
    if len(close) > 20:
        print(f"  close ... {len(close) - 20} more pin access pieces in the spacing report")

    # Report file
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w") as out:
        out.write("net\tkind\tlayer\tvia_layers\twidth_um\tlength_um\tx0\ty0\tx1\ty1\tverdict\n")
        for net, kind, layer, cut, width, length, start, end, verdict in rows:
            width_text = "" if width is None else f"{width:.3f}"
            length_text = "" if length is None else f"{length:.3f}"
            out.write(f"{net}\t{kind}\t{layer}\t{cut}\t{width_text}\t{length_text}\t"
                      f"{start[0]:.3f}\t{start[1]:.3f}\t{end[0]:.3f}\t{end[1]:.3f}\t{verdict}\n")
    print(f"Report: {report} ({len(rows)} rows)")
    spacing_report = Path(args.spacing_report or report.with_name(f"{report.stem}_spacing{report.suffix or '.txt'}"))
    spacing_report.parent.mkdir(parents=True, exist_ok=True)
    with open(spacing_report, "w") as out:
        out.write("net\tlayer\tkind\tvia\tlength_um\tx0\ty0\tx1\ty1\tpin_access\tdistance_um\tlimit_um\t"
                  "neighbour\tnx0\tny0\tnx1\tny1\tverdict\n")
        for piece in spaced:
            (x0, y0), (x1, y1) = piece["ends"]
            near = "\t".join(f"{v:.3f}" for v in piece["near"]) if piece["near"] else "\t\t\t"
            distance = "" if piece["distance"] == math.inf else f"{piece['distance']:.3f}"
            neighbour = piece["neighbour"] or f"none within {REACH_UM:g} um"
            out.write(f"{piece['net']}\t{piece['layer']}\t{piece['kind']}\t{piece['name']}\t{piece['length']:.3f}\t"
                      f"{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\t{piece['access']}\t{distance}\t"
                      f"{piece['limit']:.3f}\t{neighbour}\t{near}\t{piece['verdict']}\n")
    print(f"Spacing report: {spacing_report} ({len(spaced)} rows)")

    if not trunk:
        failures.append("no clock net above the leaf level")
    unrouted = sorted(n for n in trunk if not design.routing(n)["routes"])
    if unrouted:
        failures.append(f"{len(unrouted)} trunk nets carry no routing, first {unrouted[0]}")
    for net, kind, layer, length, ends, verdict in misses[:20]:
        (x0, y0), (x1, y1) = ends
        print(f"MISS {net} {kind} ({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f}): {verdict}")
    if len(misses) > 20:
        print(f"MISS ... {len(misses) - 20} more segments in the report")
    crowded = [piece for piece in spaced if piece["verdict"].startswith("spacing")]
    for piece in crowded[:20]:
        print(f"MISS {describe(piece)}")
    if len(crowded) > 20:
        print(f"MISS ... {len(crowded) - 20} more pieces below double spacing in the spacing report")
    for failure in failures:
        print(f"MISS {failure}")
    passed = not misses and not crowded and not failures
    print(f"clock trunk check: {'PASS' if passed else 'FAIL'} ({len(misses)} segments outside the rule, "
          f"{len(crowded)} pieces below double spacing)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

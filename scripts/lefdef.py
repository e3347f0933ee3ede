"""LEF and DEF readers shared by the layout checks, with the shape geometry they need."""

import math
import re
from pathlib import Path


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
            directions = {}
            supplies = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1[ \t]*$", body, re.S | re.M):
                ports = re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin.group(2), re.S | re.M)
                pins[pin.group(1)] = [shape for port in ports for shape in geometry(port)]
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                directions[pin.group(1)] = direction.group(1) if direction else ""
                if re.search(r"^\s*USE\s+(POWER|GROUND)\b", pin.group(2), re.M):
                    supplies.add(pin.group(1))
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            self.macros[match.group(1)] = {
                "size": self.sizes.get(match.group(1), (0.0, 0.0)),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "directions": directions,
                "supplies": supplies,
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
        self.port_directions = {}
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
            if "DIRECTION" in words:
                self.port_directions[name] = words[words.index("DIRECTION") + 1]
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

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


# LEF: routing layers, vias and cell sizes

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.sizes = {}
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
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                self.sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

    def via_metals(self, name):
        return [layer for layer in self.vias.get(name, []) if layer in self.layers]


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
        self.read_components(section(text, "COMPONENTS"))
        self.ports = {}
        self.read_pins(section(text, "PINS"))
        self.read_vias(section(text, "VIAS"))
        self.rules = self.read_rules(section(text, "NONDEFAULTRULES"))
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
    def pieces(self, name):
        net = self.routing(name)
        rule = self.rules.get(net["rule"], {}) if net["rule"] else {}
        for route in net["routes"]:
            layer = route[0]
            width = rule.get(layer, {}).get("width", self.library.layers.get(layer, {}).get("width", 0.0))
            previous = None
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
                    if previous is not None and point != previous and not virtual:
                        yield {"kind": "wire", "layer": layer, "width": width, "ends": (previous, point)}
                    virtual = False
                    previous = point
                    index = end + 1
                    continue
                if word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                    continue
                metals = self.library.via_metals(word)
                yield {"kind": "via", "name": word, "layers": metals, "at": previous}
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                    width = rule.get(layer, {}).get("width", self.library.layers.get(layer, {}).get("width", 0.0))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "clock_nets.txt"))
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
        sinks = sum(len(info["sinks"]) for info in tree.values())
        depth = max(info["level"] for info in tree.values())
        print(f"  {port}: {len(tree)} nets, {len(nets)} above the leaf level, {gates} clock gates, "
              f"{sinks} clock pins, {depth} levels")
        for name, info in tree.items():
            for inst, pin in info["other"]:
                print(f"    note: {name} also reaches {inst}/{pin}, which is not a clock pin")

    rows, misses = judge(design, trunk)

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
    for failure in failures:
        print(f"MISS {failure}")
    passed = not misses and not failures
    print(f"clock trunk check: {'PASS' if passed else 'FAIL'} ({len(misses)} segments outside the rule)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold every clock net above the leaf level of a routed cfr_top to the trunk rule."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from lefdef import ORIENTS, Design, Library, bounds, box_gap, gap, moved, outline, point_gap, wire_shape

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
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] + [sram / f"{m}.lef" for m in macros]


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

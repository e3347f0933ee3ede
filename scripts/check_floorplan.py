#!/usr/bin/env python3
"""Hold a placed cfr_top and the flow's settings to the floorplan and scan targets.

Reads DEF (and the LEF views it names) and the flow's config.mk, prints each
figure, and exits with 1 if any target is missed.
"""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_RANGE = (50.0, 54.0)
KEEPOUT_UM = 200.0
ASPECT_RANGE = (1.25, 1.35)
CHANNEL_UM = 160.0
MACRO_GAP_UM = 30.0
FIRST_MACRO_X_UM = 10.0
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYERS_ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SITE_X_UM = 0.48
ROW_Y_UM = 3.78

NORTH_ROW = ["u_bank0", "u_twiddle0", "u_bank1"]
SOUTH_ROW = ["u_bank2", "u_twiddle1", "u_bank3"]
WEST_PAIR = ("u_tone", "u_twiddle2")
EAST_PAIR = ("u_polar0", "u_polar1")
# cfr1k keeps its polar store in one 1024x64 macro in place of the pair.
POLAR_SINGLE = "u_polar"
ALLOWED_ORIENTS = {"N", "FS"}

CORE_CHAINS = 8
CHAIN_CLOCKS = {i: "core_clk" for i in range(CORE_CHAINS)}
CHAIN_CLOCKS[CORE_CHAINS] = "reg_clk"

SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|\\?\[|$)")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    return [platform / "sg13g2_stdcell.lef"] + [sram / f"{m}.lef" for m in macros]


# LEF: sizes, classes and pin directions

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for part in body.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].strip()


class Design:
    def __init__(self, path, masters):
        text = Path(path).read_text()
        self.path = path
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.dbu = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.masters = masters
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, nx, ny, sx, sy = match.groups()
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(nx) * int(sx) / self.dbu, y0 + ROW_Y_UM))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            words = item.split()
            name, master = words[0], words[1]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            entry = {"master": master, "placed": None, "orient": None}
            if place:
                entry["placed"] = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu)
                entry["orient"] = place.group(4)
            self.components[name] = entry
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[0]
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            shapes = []
            for port in re.split(r"\+\s+PORT", item):
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if layer and place:
                    px, py = int(place.group(2)), int(place.group(3))
                    lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
                    if place.group(4) in ("E", "W", "FE", "FW"):
                        lx0, ly0, lx1, ly1 = ly0, lx0, ly1, lx1
                    box = (min(px + lx0, px + lx1) / self.dbu, min(py + ly0, py + ly1) / self.dbu,
                           max(px + lx0, px + lx1) / self.dbu, max(py + ly0, py + ly1) / self.dbu)
                    shapes.append((layer.group(1), box))
            self.pins[name] = {"net": net.group(1) if net else name,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        self.nets = {}
        self.net_wires = {}
        for item in statements(section(text, "NETS")):
            name = item.split()[0]
            head = item.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_wires[name] = wires(item, self.dbu, special=False)
        self.special_wires = {}
        for item in statements(section(text, "SPECIALNETS")):
            name = item.split()[0]
            self.special_wires[name] = wires(item, self.dbu, special=True)
        self.blockages = []
        for item in statements(section(text, "BLOCKAGES")):
            kind = "placement" if item.startswith("PLACEMENT") else "layer " + item.split()[1]
            if re.search(r"\+\s+SOFT\b", item):
                kind += " soft"
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", item)
            if owner:
                kind = f"halo of {unescape(owner.group(1))}"
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                x0, y0, x1, y1 = (int(v) / self.dbu for v in rect.groups())
                self.blockages.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    def box(self, name):
        comp = self.components[name]
        master = self.masters.get(comp["master"])
        if comp["placed"] is None or master is None:
            return None
        w, h = master["width"], master["height"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = comp["placed"]
        return (x, y, x + w, y + h)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def keepout(self):
        return keepout_box(self.die)


def keepout_box(die):
    """The keep-out corner, on the DEF's grid: 2191.68 - 200 is 1991.6799999999998 in floating point,
    which a rail ending at the corner's edge would overlap."""
    x0, y0, x1, y1 = die
    return (round(x1 - KEEPOUT_UM, 4), round(y1 - KEEPOUT_UM, 4), x1, y1)


def wires(item, dbu, special):
    """Segments and vias of a routed net as (layer, box) in microns."""
    result = []
    for chunk in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", item)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        half = 0.0
        position = 1
        if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
            half = int(tokens[position]) / dbu / 2.0
            position += 1
        points = []
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                px = int(last[0] * dbu) if x == "*" and last else int(x)
                py = int(last[1] * dbu) if y == "*" and last else int(y)
                last = (px / dbu, py / dbu)
                points.append(last)
                position = tokens.index(")", position) + 1
            elif token == "+":
                position += 2
            elif re.fullmatch(r"[A-Za-z_]\w*", token) and last is not None:
                result.append((token, (last[0], last[1], last[0], last[1])))
                position += 1
            else:
                position += 1
        for a, b in zip(points, points[1:]):
            result.append((layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                   max(a[0], b[0]) + half, max(a[1], b[1]) + half)))
        if len(points) == 1 and half:
            p = points[0]
            result.append((layer, (p[0] - half, p[1] - half, p[0] + half, p[1] + half)))
    return result


def overlaps(a, b):
    """Boxes that share area; DEF units turned into microns (1981600 to 1981.6000000000001) may touch only."""
    tolerance = 1e-6
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def area_inside(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return max(w, 0.0) * max(h, 0.0)


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, label, value):
        print(f"  {label:<44} {value}")

    def check(self, ok, label, detail):
        print(f"  {'ok  ' if ok else 'MISS'} {label:<39} {detail}")
        if not ok:
            self.misses.append(label)


# Checks

def check_outline(design, report):
    print("Outline")
    die = design.die
    core = design.core()
    width, height = die[2] - die[0], die[3] - die[1]
    report.figure("die (um)", f"{width:.2f} x {height:.2f}")
    report.figure("core (um)", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}")
    ratio = width / height
    report.check(ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1], "aspect east-west to north-south", f"{ratio:.3f}")


def check_utilization(design, report, label):
    core = design.core()
    keepout_in_core = area_inside(core, design.keepout())
    cell_area = 0.0
    macro_area = 0.0
    for comp in design.components.values():
        master = design.masters.get(comp["master"])
        if master is None:
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not comp["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
    utilization = 100.0 * (cell_area + macro_area) / free
    print(f"Utilization ({label})")
    report.figure("standard cells (um2)", f"{cell_area:.1f}")
    report.figure("macros (um2)", f"{macro_area:.1f}")
    report.figure("core less keep-out (um2)", f"{free:.1f}")
    report.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 "utilization over core less keep-out", f"{utilization:.2f}%")
    return utilization


def check_keepout(design, report):
    print("Keep-out")
    box = design.keepout()
    report.figure("box (um)", " ".join(f"{v:.2f}" for v in box))
    cells = [name for name in design.components if (b := design.box(name)) and overlaps(b, box)]
    report.check(not cells, "no cells", f"{len(cells)} inside" + (f", such as {unescape(cells[0])}" if cells else ""))
    pins = [name for name, pin in design.pins.items() for _, shape in pin["shapes"] if overlaps(shape, box)]
    report.check(not pins, "no pins", f"{len(set(pins))} inside" + (f", such as {unescape(pins[0])}" if pins else ""))
    routed = [(net, layer) for net, items in design.net_wires.items() for layer, shape in items if overlaps(shape, box)]
    report.check(not routed, "no signal wires", f"{len(routed)} shapes inside")
    straps = [(net, layer) for net, items in design.special_wires.items() for layer, shape in items if overlaps(shape, box)]
    report.check(not straps, "no supply straps or rails", f"{len(straps)} shapes inside"
                 + (f", such as {straps[0][0]} on {straps[0][1]}" if straps else ""))


def macro_boxes(design):
    boxes = {}
    for name, comp in design.components.items():
        master = design.masters.get(comp["master"])
        if master and master["class"] == "BLOCK":
            boxes[unescape(name).split(".")[0]] = (design.box(name), comp["orient"], name)
    return boxes


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) < 1e-3


def east_macros(level):
    return [POLAR_SINGLE] if level == "cfr1k" else list(EAST_PAIR)


def polar_channel(design, box):
    """The channel at mid-height where the pair's channel lay, across the single polar macro's width to
    the die's edge; the macro's pin edge must be its south side."""
    mid = (design.die[1] + design.die[3]) / 2.0
    return (box[0], mid - CHANNEL_UM / 2.0, design.die[2], mid + CHANNEL_UM / 2.0)


def check_macros(design, report, level):
    print("Macros")
    boxes = macro_boxes(design)
    core = design.core()
    expected = NORTH_ROW + SOUTH_ROW + list(WEST_PAIR) + east_macros(level)
    missing = [n for n in expected if n not in boxes or boxes[n][0] is None]
    count = "all nine placed" if level == "cfr1k" else "all ten placed"
    report.check(not missing, count, ", ".join(missing) if missing else f"{len(boxes)} macros")
    if missing:
        return
    turned = [f"{n} {o}" for n, (b, o, _) in boxes.items() if o not in ALLOWED_ORIENTS]
    report.check(not turned, "orientation R0 or MX only", ", ".join(turned) if turned else "all R0 or MX")
    off_grid = [n for n, (b, o, _) in boxes.items()
                if not (on_grid(b[0], core[0], SITE_X_UM) and on_grid(b[1], core[1], ROW_Y_UM))]
    report.check(not off_grid, "origins on sites and rows", ", ".join(off_grid) if off_grid else "all")

    for row, orient, pin_side in ((NORTH_ROW, "N", "bottom"), (SOUTH_ROW, "FS", "top")):
        label = "north row" if orient == "N" else "south row"
        xs = [boxes[n][0][0] for n in row]
        orients = [boxes[n][1] for n in row]
        pin_edges = [boxes[n][0][1] if pin_side == "bottom" else boxes[n][0][3] for n in row]
        gaps = [boxes[b][0][0] - boxes[a][0][2] for a, b in zip(row, row[1:])]
        ok = (orients == [orient] * 3 and xs == sorted(xs)
              and abs(xs[0] - design.die[0] - FIRST_MACRO_X_UM) < 1.0
              and all(abs(g - MACRO_GAP_UM) < 1.0 for g in gaps)
              and max(pin_edges) - min(pin_edges) <= ROW_Y_UM)
        report.check(ok, label, f"{' '.join(orients)}, x from {xs[0]:.2f}, gaps "
                     + " ".join(f"{g:.2f}" for g in gaps) + f", pin edges {min(pin_edges):.2f} to {max(pin_edges):.2f}")
    north_ok = all(boxes[n][0][1] > boxes[s][0][3] for n in NORTH_ROW for s in SOUTH_ROW)
    report.check(north_ok, "north row above south row", "")

    mid = (design.die[1] + design.die[3]) / 2.0
    pairs = ((WEST_PAIR, "west"),) if level == "cfr1k" else ((WEST_PAIR, "west"), (EAST_PAIR, "east"))
    if level == "cfr1k":
        check_polar_single(design, report, boxes, mid)
    for (lower, upper), side in pairs:
        lb, lo, _ = boxes[lower]
        ub, uo, _ = boxes[upper]
        channel = ub[1] - lb[3]
        centre = (ub[1] + lb[3]) / 2.0
        edge_ok = (abs(lb[0] - design.die[0] - FIRST_MACRO_X_UM) < 1.0 if side == "west"
                   else design.die[2] - lb[2] < 2 * FIRST_MACRO_X_UM)
        ok = (lo == "FS" and uo == "N" and CHANNEL_UM - 0.5 <= channel <= CHANNEL_UM + 2 * ROW_Y_UM
              and abs(centre - mid) <= 2 * ROW_Y_UM and edge_ok)
        report.check(ok, f"{side} pair", f"{lower} {lo} below {upper} {uo}, channel {channel:.2f} um "
                     f"centred {centre - mid:+.2f} um from mid-height")


def check_polar_single(design, report, boxes, mid):
    """The 1024x64 stands flush with the east edge, mirrored so its pins face north, with its pin edge
    at the south side of the channel where the pair's channel lay, and nothing blocks that channel."""
    box, orient, _ = boxes[POLAR_SINGLE]
    pin_edge = box[3]
    target = mid - CHANNEL_UM / 2.0
    east_gap = design.die[2] - box[2]
    ok = (orient == "FS" and east_gap < 2 * FIRST_MACRO_X_UM and abs(pin_edge - target) <= 2 * ROW_Y_UM)
    report.check(ok, "east polar macro", f"{POLAR_SINGLE} {orient}, pin edge {pin_edge - target:+.2f} um from the "
                 f"channel's south side, {east_gap:.2f} um from the east edge")
    # The macro's own halo reaches a few microns past its pin edge, as every macro's does.
    channel = polar_channel(design, box)
    own_halo = f"halo of {unescape(boxes[POLAR_SINGLE][2])}"
    blocked = [f"{kind} at {', '.join(f'{v:.2f}' for v in shape)}"
               for kind, shape in design.blockages if overlaps(shape, channel) and kind != own_halo]
    blocked += [f"macro {name}" for name, (other, _, _) in boxes.items()
                if name != POLAR_SINGLE and other and overlaps(other, channel)]
    report.check(not blocked, "polar channel free of blockages",
                 f"{channel[1]:.2f} to {channel[3]:.2f} um, " + (f"{len(blocked)} over it, such as {blocked[0]}"
                                                                 if blocked else "none over it"))


def pin_side(design, box):
    x0, y0, x1, y1 = design.die
    tolerance = 0.01
    if box[0] <= x0 + tolerance:
        return "west"
    if box[2] >= x1 - tolerance:
        return "east"
    if box[1] <= y0 + tolerance:
        return "south"
    if box[3] >= y1 - tolerance:
        return "north"
    return "inside"


def check_pins(design, report, level):
    print("Pins")
    boxes = macro_boxes(design)
    groups = [
        ("framer, strobe, clock, reset", ["frm_*", "sym_strobe", "core_clk", "core_rst_n"], "west"),
        ("modulator", ["mod_*"], "east"),
        ("register port and test", ["reg_*", "test_mode", "scan_*"], "south"),
    ]
    west_channel = east_channel = None
    if all(n in boxes for n in list(WEST_PAIR) + east_macros(level)):
        west_channel = (boxes[WEST_PAIR[0]][0][3], boxes[WEST_PAIR[1]][0][1])
        if level == "cfr1k":
            channel = polar_channel(design, boxes[POLAR_SINGLE][0])
            east_channel = (channel[1], channel[3])
        else:
            east_channel = (boxes[EAST_PAIR[0]][0][3], boxes[EAST_PAIR[1]][0][1])
    south_start = max((boxes[n][0][2] for n in SOUTH_ROW if n in boxes), default=design.die[0])
    claimed = set()
    for label, patterns, side in groups:
        names = [n for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")
                 and any(re.fullmatch(pattern.replace("*", ".*"), unescape(n)) for pattern in patterns)]
        claimed.update(names)
        wrong = []
        for name in names:
            shapes = design.pins[name]["shapes"]
            if not shapes:
                wrong.append(f"{unescape(name)} unplaced")
                continue
            shape = shapes[0][1]
            where = pin_side(design, shape)
            centre_x = (shape[0] + shape[2]) / 2.0
            centre_y = (shape[1] + shape[3]) / 2.0
            if where != side:
                wrong.append(f"{unescape(name)} on {where}")
            elif side == "west" and west_channel and not west_channel[0] <= centre_y <= west_channel[1]:
                wrong.append(f"{unescape(name)} outside the west channel")
            elif side == "east" and east_channel and not east_channel[0] <= centre_y <= east_channel[1]:
                wrong.append(f"{unescape(name)} outside the east channel")
            elif side == "south" and centre_x < south_start:
                wrong.append(f"{unescape(name)} under the south row")
        report.check(not wrong and names, f"{label} on the {side} edge",
                     f"{len(names)} pins" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    others = [unescape(n) for n, p in design.pins.items()
              if p["use"] not in ("POWER", "GROUND") and n not in claimed]
    report.check(not others, "every signal pin has a side", ", ".join(others[:5]) if others else "")


# Scan chains, traced from scan_in to scan_out through the netlist

class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.port_net = {}
        for net, terms in design.nets.items():
            for comp, pin in terms:
                if comp == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(comp, pin)] = net

    def master(self, comp):
        return self.design.components[comp]["master"]

    def direction(self, comp, pin):
        master = self.design.masters.get(self.master(comp))
        return master["pins"].get(pin, "INPUT") if master else "INPUT"

    def driver(self, net):
        for comp, pin in self.design.nets.get(net, []):
            if comp == "PIN":
                if self.design.pins.get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif self.direction(comp, pin) == "OUTPUT":
                return (comp, pin)
        return None

    def loads(self, net):
        return [(comp, pin) for comp, pin in self.design.nets.get(net, [])
                if comp != "PIN" and self.direction(comp, pin) != "OUTPUT"]


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", master) is not None


def clock_of(netlist, comp):
    net = netlist.net_of.get((comp, "CLK"))
    for _ in range(64):
        if net is None:
            return "unconnected"
        source = netlist.driver(net)
        if source is None:
            return "undriven"
        if source[0] == "PIN":
            return unescape(source[1])
        master = netlist.master(source[0])
        if "lgcp" in master:
            net = netlist.net_of.get((source[0], "CLK"))
        elif is_repeater(master):
            net = netlist.net_of.get((source[0], "A"))
        else:
            return f"{master} {unescape(source[0])}"
    return "loop"


def trace_chain(netlist, index):
    start = netlist.port_net.get(f"scan_in[{index}]") or netlist.port_net.get(f"scan_in\\[{index}\\]")
    end = netlist.port_net.get(f"scan_out[{index}]") or netlist.port_net.get(f"scan_out\\[{index}\\]")
    if start is None or end is None:
        return None, "no scan_in or scan_out net"
    flops = []
    seen = set()
    frontier = [start]
    net = start
    while True:
        if net == end:
            return flops, None
        step = None
        queue = [net]
        visited = set()
        while queue and step is None:
            current = queue.pop(0)
            if current == end:
                return flops, None
            visited.add(current)
            for comp, pin in netlist.loads(current):
                master = netlist.master(comp)
                if is_scan_flop(master) and pin == "SCD":
                    step = comp
                    break
                if is_repeater(master):
                    out = "Y" if "inv" in master else "X"
                    following = netlist.net_of.get((comp, out))
                    if following and following not in visited:
                        queue.append(following)
        if step is None:
            return flops, f"broken after {len(flops)} flops"
        if step in seen:
            return flops, "loop"
        seen.add(step)
        flops.append(step)
        net = netlist.net_of.get((step, "Q"))
        if net is None:
            return flops, f"{unescape(step)} has no Q net"


def check_chains(design, report):
    print("Scan chains")
    netlist = Netlist(design)
    chained = set()
    core_lengths = []
    ok_all = True
    for index in range(CORE_CHAINS + 1):
        flops, problem = trace_chain(netlist, index)
        if flops is None:
            report.check(False, f"chain {index}", problem)
            ok_all = False
            continue
        if index < CORE_CHAINS:
            core_lengths.append(len(flops))
        clocks = sorted({clock_of(netlist, f) for f in flops})
        first_stages = [unescape(f) for f in flops if SYNC_FIRST_STAGE.search(unescape(f))]
        chained.update(flops)
        ok = (problem is None and flops and clocks == [CHAIN_CLOCKS[index]] and not first_stages)
        detail = f"{len(flops)} flops on {', '.join(clocks) or 'nothing'}"
        if problem:
            detail += f", {problem}"
        if first_stages:
            detail += f", synchronizer first stage {first_stages[0]}"
        report.check(ok, f"chain {index} on {CHAIN_CLOCKS[index]}", detail)
        ok_all = ok_all and ok
    # The core_clk chains share the shift cycles, so they must be balanced within one flop.
    balanced = len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) <= 1
    report.check(balanced, "core_clk chains balanced within one flop",
                 f"{len(core_lengths)} of {CORE_CHAINS} traced"
                 + (f", {min(core_lengths)} to {max(core_lengths)} flops" if core_lengths else ""))
    scan_flops = [c for c, e in design.components.items() if is_scan_flop(e["master"])]
    left = [c for c in scan_flops if c not in chained]
    # Spare flops stay off the chains until a metal-only change puts them to use
    spares = [c for c in left if unescape(c).startswith("spare_")
              and not netlist.loads(netlist.net_of.get((c, "Q"), ""))]
    left = [c for c in left if c not in spares]
    report.check(not left, "every scan flop in a chain", f"{len(chained)} of {len(scan_flops) - len(spares)}"
                 + (f", such as {unescape(left[0])} left out" if left else "")
                 + f", {len(spares)} unused spare flops off the chains")


# Routing layers

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_layers(design, settings, report):
    print("Routing layers")
    top = TOP_SIGNAL_LAYER
    top_index = LAYER_ORDER.index(top)
    if settings is not None:
        value = settings.get("MAX_ROUTING_LAYER", "unset")
        report.check(value == top, "MAX_ROUTING_LAYER", value)
    high = sorted({layer for items in design.net_wires.values() for layer, _ in items
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index})
    report.check(not high, f"no signal wire above {top}", ", ".join(high) if high else "none")
    pin_layers = sorted({layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                         for layer, _ in pin["shapes"]})
    high_pins = [l for l in pin_layers if l in LAYER_ORDER and LAYER_ORDER.index(l) > top_index]
    report.check(not high_pins, f"no signal pin above {top}", ", ".join(pin_layers))
    supply = sorted({layer for items in design.special_wires.values() for layer, _ in items if layer in LAYER_ORDER})
    report.check(set(supply) <= SUPPLY_LAYERS_ALLOWED, "supplies below TopMetal2", ", ".join(supply))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or later DEF")
    parser.add_argument("--floorplan-def", help="DEF written at the floorplan, for utilization")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro views (repeatable)")
    parser.add_argument("--level", choices=("cfr", "cfr2l", "cfr1k"), default="cfr",
                        help="product level, which sets the polar store's rule")
    args = parser.parse_args(argv)

    masters = read_lef(args.lef or default_lefs())
    report = Report()
    design = Design(args.def_path, masters)
    print(f"Design {args.def_path}, level {args.level}")
    check_outline(design, report)
    if args.floorplan_def:
        check_utilization(Design(args.floorplan_def, masters), report, "at the floorplan")
        print("Utilization (this DEF, for reference)")
        core = design.core()
        cells = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                    for c in design.components.values() if c["master"] in masters
                    and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
        free = (core[2] - core[0]) * (core[3] - core[1]) - area_inside(core, design.keepout())
        report.figure("cells and macros over core less keep-out", f"{100.0 * cells / free:.2f}%")
    else:
        check_utilization(design, report, "this DEF")
    check_keepout(design, report)
    check_macros(design, report, args.level)
    check_pins(design, report, args.level)
    check_chains(design, report)
    check_layers(design, read_settings(args.config) if args.config else None, report)

    if report.misses:
        print(f"FAIL: {len(report.misses)} missed: {', '.join(report.misses)}")
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

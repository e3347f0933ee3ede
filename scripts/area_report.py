#!/usr/bin/env python3
"""Cells and area of cfr_top by kind, from the synthesized netlist to the final layout, as reStructuredText."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = [
    ("netlist", "synthesis"),
    ("floorplan", "floorplan"),
    ("placed", "placement"),
    ("final", "final"),
]

REPEATER = r"sg13g2_(buf|inv)_\d+"
BUFFER = r"sg13g2_buf_\d+"
DELAY = r"sg13g2_dlygate4sd\d_\d+"
ANY_CELL = r"sg13g2_\w+"

# Kinds, first match wins
# A rule holds a master pattern and an instance name pattern (None takes any name), each matched in
# full. Kinds that the master alone decides come first. The rest go by name: synthesis numbers its
# cells (_31907_) and keeps the register names, the floorplan names each tie cell after the instance
# it serves (u_bank0.u_macro_10), and the later steps name the cells they add after themselves.
RULES = [
    ("fillers", r"sg13g2_(fill|decap)_\d+", None),
    ("macros", r"RM_IHPSG13_\w+", None),
    # From flow/spares.tcl
    ("spare cells", ANY_CELL, r"spare_\w+"),
    ("antenna diodes", r"sg13g2_antennanp", None),
    ("tie cells", r"sg13g2_tie(hi|lo)", None),
    ("scan flip-flops", r"sg13g2_sdf\w+", None),
    ("plain flip-flops", r"sg13g2_df\w+", None),
    ("clock gates", r"sg13g2_s?lgcp_\d+", None),
    ("hold delay cells", DELAY, r"hold\d+"),
    ("hold buffers", BUFFER, r"hold\d+"),
    ("clock-tree buffers and inverters", REPEATER, r"clkbuf_\S+|clkload\d+"),
    # From flow/scan_tree.tcl, and from flow/cts.tcl for the reg_clk flip-flops
    ("scan-enable tree buffers", BUFFER, r"scan_en\w*_buffer_\d+_\d+"),
    ("port buffers", BUFFER, r"(input|output|port_buffer)\d+|scan_out_buffer_\d+"),
    ("fan-out and slew repair buffers", f"{BUFFER}|{DELAY}", r"(fanout|load_slew)\d+"),
    ("timing repair buffers and inverters", f"{REPEATER}|{DELAY}", r"rebuffer\d+"),
    # Timing repair after global routing rebuilds a few cones of logic and names the new gates remap<n>.
    ("timing repair, rebuilt logic", ANY_CELL, r"remap\d+"),
    ("synthesis buffers and inverters", REPEATER, r"_\d+_"),
    ("logic", ANY_CELL, r"_\d+_"),
]
RULES = [(kind, re.compile(master), re.compile(name) if name else None) for kind, master, name in RULES]
OTHER = "other"
APART = ("fillers", "macros")

ROWS = [
    "logic",
    "synthesis buffers and inverters",
    "plain flip-flops",
    "scan flip-flops",
    "clock gates",
    "tie cells",
    "port buffers",
    "scan-enable tree buffers",
    "fan-out and slew repair buffers",
    "timing repair buffers and inverters",
    "timing repair, rebuilt logic",
    "clock-tree buffers and inverters",
    "hold buffers",
    "hold delay cells",
    "antenna diodes",
    "spare cells",
    OTHER,
]
FLOPS = ("plain flip-flops", "scan flip-flops")
HOLD = ("hold buffers", "hold delay cells")

FAMILIES = [
    ("buffers (sg13g2_buf)", re.compile(BUFFER)),
    ("inverters (sg13g2_inv)", re.compile(r"sg13g2_inv_\d+")),
    ("delay cells (sg13g2_dlygate4sd)", re.compile(DELAY)),
]

TIE_BINS = [(0, 0), (1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 64), (65, None)]
MIXED = "more than one kind"


class InputError(Exception):
    pass


def default_lefs():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    sram = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
              "RM_IHPSG13_1P_512x32_c2_bm_bist"]
    return [flow_home / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"] + [sram / f"{m}.lef" for m in macros]


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "").strip()


# LEF: area and pin directions

def read_lef(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        # The MACRO line must hold the name alone, since PROPERTYDEFINITIONS also has MACRO lines.
        for match in re.finditer(r"^MACRO\s+(\S+)[ \t]*$(.*?)^END\s+\1[ \t]*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else None,
                "pins": pins,
            }
    return masters


def bus_bits(master, pin):
    """Bits of a bus pin, most significant first, or None for a single pin."""
    indices = []
    for name in master["pins"]:
        match = re.fullmatch(rf"{re.escape(pin)}\[(\d+)\]", name)
        if match:
            indices.append(int(match.group(1)))
    return [f"{pin}[{i}]" for i in sorted(indices, reverse=True)] or None


def output_pin(master):
    return next((pin for pin, direction in master["pins"].items() if direction == "OUTPUT"), None)


class Stage:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.cells = {}
        self.nets = defaultdict(list)
        self.declared = None

    def pin_nets(self):
        return {term: net for net, terms in self.nets.items() for term in terms}


# Synthesized netlist, flat

TOKEN = re.compile(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|[.(){},]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def expand(tokens, widths):
    """Bits of a connection, most significant first, with None for a constant."""
    bits = []
    for token in tokens:
        if token in "{},":
            continue
        if "'" in token:
            bits.append(None)
            continue
        token = re.sub(r"\s+", "", unescape(token))
        select = re.fullmatch(r"([^\[]+)\[(\d+):(\d+)\]", token)
        if select:
            base, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        elif token in widths:
            base, (high, low) = token, widths[token]
        else:
            bits.append(token)
            continue
        step = -1 if high >= low else 1
        bits += [f"{base}[{i}]" for i in range(high, low + step, step)]
    return bits


def read_verilog(label, path, masters):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    stage = Stage(label, path)

    widths = {}
    ports = []
    for match in re.finditer(r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in (unescape(n) for n in match.group(4).split(",")):
            if match.group(2):
                widths[name] = (int(match.group(2)), int(match.group(3)))
            if match.group(1) != "wire":
                ports.append(name)
    for port in ports:
        for bit in expand([port], widths):
            stage.nets[bit].append(("PIN", bit))

    header_end = body.index(";") + 1
    # Names may hold a dollar sign, as the clock gates that synthesis adds do (clockgate$_1).
    for match in re.finditer(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body[header_end:], re.S):
        master, name = match.group(1), unescape(match.group(2))
        if master in KEYWORDS:
            continue
        if name in stage.cells:
            raise InputError(f"{path}: instance {name} appears twice")
        stage.cells[name] = master
        tokens = TOKEN.findall(match.group(3))
        position = 0
        while position < len(tokens):
            if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(" \
                    or ")" not in tokens[position + 3:]:
                raise InputError(f"{path}: cannot read the connections of {name}")
            pin = tokens[position + 1]
            end = tokens.index(")", position + 3)
            bits = expand(tokens[position + 3:end], widths)
            position = end + 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            pin_bits = bus_bits(masters[master], pin) if master in masters else None
            for pin_bit, net in zip(pin_bits or [pin], bits):
                if net is not None:
                    stage.nets[net].append((name, pin_bit))
    return stage


# DEF

def def_section(text, path, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise InputError(f"{path}: no {name} section")
    end = re.compile(rf"^END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise InputError(f"{path}: the {name} section has no END {name}")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(label, path):
    text = read_text(path)
    stage = Stage(label, path)

    # A repeated name overwrites the first, so the totals check catches it.
    stage.declared, body = def_section(text, path, "COMPONENTS")
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or words[2] == "+":
            raise InputError(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        stage.cells[unescape(words[1])] = words[2]

    declared, body = def_section(text, path, "NETS")
    for statement in body.split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: cannot read the net '{' '.join(words[:4])}'")
        net = unescape(words[1])
        stage.nets[net] += [(unescape(instance), unescape(pin))
                            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(stage.nets) != declared:
        raise InputError(f"{path}: the NETS section declares {declared:,} nets, but {len(stage.nets):,} were read")
    return stage


def check_sizes(stage, masters):
    missing = sorted({master for master in stage.cells.values()
                      if master not in masters or masters[master]["area"] is None})
    if missing:
        example = next(name for name, master in stage.cells.items() if master == missing[0])
        raise InputError(f"{stage.label} ({stage.path}): no size in the LEF files for "
                         f"{', '.join(missing)} (such as instance {example})")


# Kinds

def kind_of(name, master):
    for kind, master_pattern, name_pattern in RULES:
        if master_pattern.fullmatch(master) and (name_pattern is None or name_pattern.fullmatch(name)):
            return kind
    return OTHER


class Summary:
    def __init__(self, stage, masters):
        self.stage = stage
        self.masters = masters
        self.kind = {}
        self.count = Counter()
        self.area = Counter()
        self.members = defaultdict(set)
        for name, master in stage.cells.items():
            kind = kind_of(name, master)
            self.kind[name] = kind
            self.count[kind] += 1
            self.area[kind] += masters[master]["area"]
            self.members[kind].add(name)
        self.pin_nets = stage.pin_nets()

    def counted(self):
        return sum(self.count[kind] for kind in ROWS)

    def counted_area(self):
        return sum(self.area[kind] for kind in ROWS)

    def check_totals(self):
        declared = len(self.stage.cells) if self.stage.declared is None else self.stage.declared
        expected = declared - self.count["fillers"] - self.count["macros"]
        if self.counted() != expected:
            raise InputError(
                f"{self.stage.label} ({self.stage.path}): the kinds add up to {self.counted():,} cells, but "
                f"{declared:,} components less {self.count['fillers']:,} fillers and "
                f"{self.count['macros']:,} macros are {expected:,}")

    def cell_area(self, name):
        return self.masters[self.stage.cells[name]]["area"]

    def loads(self, name):
        """Input pins and ports on the output net of a cell."""
        net = self.pin_nets.get((name, output_pin(self.masters[self.stage.cells[name]])))
        if net is None:
            return []
        result = []
        for instance, pin in self.stage.nets[net]:
            if instance == name:
                continue
            if instance == "PIN":
                result.append((instance, pin))
            elif instance not in self.stage.cells:
                raise InputError(f"{self.stage.path}: net {net} reaches {instance}, which is not among the cells")
            elif self.masters[self.stage.cells[instance]]["pins"].get(pin) != "OUTPUT":
                result.append((instance, pin))
        return result


# Tied pins and hold cells by load

def pin_group(pin):
    """SRAM pin name without its port letter and bit (A_BIST_DIN[3] is BIST_DIN)."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"^[AB]_", "", pin))


def tied_load(summary, instance, pin):
    if instance == "PIN":
        return "output port"
    kind = summary.kind[instance]
    if kind in FLOPS:
        return "flip-flop reset (RESET_B)" if pin == "RESET_B" else f"flip-flop {pin}"
    if kind == "macros":
        return f"SRAM {pin_group(pin)}"
    return f"{kind}, pin {pin}"


def hold_load(summary, instance, pin):
    if instance == "PIN":
        return "output port"
    kind = summary.kind[instance]
    if kind == "macros":
        return f"SRAM {pin_group(pin)}"
    if kind in HOLD:
        return "another hold cell"
    if kind in FLOPS and pin == "SCD":
        return "scan input (SCD)"
    if kind in FLOPS and pin == "D":
        return "D pin"
    return f"{kind}, pin {pin}"


def load_order(label):
    first = ("flip-flop", "SRAM", "scan input", "D pin", "another hold cell")
    rank = next((i for i, prefix in enumerate(first) if label.startswith(prefix)), len(first))
    return (label == MIXED, rank, label)


def one_kind(labels):
    labels = set(labels)
    if not labels:
        return "nothing"
    return labels.pop() if len(labels) == 1 else MIXED


def tie_figures(summary):
    served = {}
    by_load = Counter()
    cells = Counter()
    area = Counter()
    for name in summary.members["tie cells"]:
        labels = [tied_load(summary, instance, pin) for instance, pin in summary.loads(name)]
        served[name] = len(labels)
        by_load.update(labels)
        cells[one_kind(labels)] += 1
        area[one_kind(labels)] += summary.cell_area(name)
    return served, by_load, cells, area


def hold_figures(summary):
    """Hold cells by what they drive, and by where their chain of hold cells ends."""
    target = {}
    following = {}
    for name in summary.members["hold buffers"] | summary.members["hold delay cells"]:
        pins = summary.loads(name)
        target[name] = one_kind(hold_load(summary, instance, pin) for instance, pin in pins)
        if len(pins) == 1 and target[name] == "another hold cell":
            following[name] = pins[0][0]
    direct = Counter()
    ending = Counter()
    area = Counter()
    for name in target:
        direct[target[name]] += 1
        end = name
        seen = {end}
        while end in following and following[end] not in seen:
            end = following[end]
            seen.add(end)
        ending[target[end]] += 1
        area[target[end]] += summary.cell_area(name)
    return direct, ending, area


def registers_by_unit(summary):
    count = Counter()
    scan = Counter()
    area = Counter()
    for kind in FLOPS:
        for name in summary.members[kind]:
            unit = name.split(".", 1)[0] if "." in name else "top level"
            count[unit] += 1
            area[unit] += summary.cell_area(name)
            if kind == "scan flip-flops":
                scan[unit] += 1
    return count, scan, area


# Tables

def number(value):
    return f"{round(value):,}"


def change(value):
    value = round(value)
    return f"{value:+,}" if value else "0"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines) + "\n"


def inputs_table(summaries):
    rows = [[s.stage.label, f"``{s.stage.path}``", number(len(s.stage.cells))] for s in summaries]
    return [list_table("Inputs", ["stage", "file", "cells read"], rows)]


def shown_kinds(summaries):
    return [kind for kind in ROWS if kind == OTHER or any(s.count[kind] for s in summaries)]


def kind_tables(summaries):
    labels = [s.stage.label for s in summaries]
    tables = []
    for caption, field in (("Cells by kind", "count"), ("Area by kind (um2)", "area")):
        rows = [[kind] + [number(getattr(s, field)[kind]) for s in summaries] for kind in shown_kinds(summaries)]
        rows.append(["total, fillers and macros aside"]
                    + [number(sum(getattr(s, field)[kind] for kind in ROWS)) for s in summaries])
        rows += [[kind] + [number(getattr(s, field)[kind]) for s in summaries] for kind in APART]
        tables.append(list_table(caption, ["kind"] + labels, rows))
    return tables


def change_tables(summaries):
    tables = []
    for before, after in zip(summaries, summaries[1:]):
        rows = []
        for kind in shown_kinds(summaries):
            if not (before.count[kind] or after.count[kind]):
                continue
            added = len(after.members[kind] - before.members[kind])
            removed = len(before.members[kind] - after.members[kind])
            rows.append([kind, number(added), number(removed), change(after.count[kind] - before.count[kind]),
                         change(after.area[kind] - before.area[kind])])
        rows.append(["total, fillers and macros aside", "", "", change(after.counted() - before.counted()),
                     change(after.counted_area() - before.counted_area())])
        tables.append(list_table(f"From {before.stage.label} to {after.stage.label}",
                                 ["kind", "added", "removed", "change in cells", "change in area (um2)"], rows))
    return tables


def family_table(summaries):
    rows = []
    for label, pattern in FAMILIES:
        rows.append([label] + [number(sum(1 for master in s.stage.cells.values() if pattern.fullmatch(master)))
                               for s in summaries])
    return [list_table("Buffers, inverters and delay cells by master", ["cells"] + [s.stage.label for s in summaries],
                       rows)]


def tie_tables(summaries):
    labels = [s.stage.label for s in summaries]
    figures = [tie_figures(s) for s in summaries]
    tables = []

    rows = []
    for low, high in TIE_BINS:
        label = f"{low}" if low == high else (f"{low} to {high}" if high else f"{low} or more")
        rows.append([label] + [number(sum(1 for n in served.values() if n >= low and (high is None or n <= high)))
                               for served, *_ in figures])
    rows.append(["tie cells"] + [number(len(served)) for served, *_ in figures])
    rows.append(["tied pins"] + [number(sum(served.values())) for served, *_ in figures])
    rows.append(["most pins on one tie cell"] + [number(max(served.values(), default=0)) for served, *_ in figures])
    tables.append(list_table("Tie cells by the number of pins each serves", ["pins served"] + labels, rows))

    loads = sorted({label for _, by_load, *_ in figures for label in by_load}, key=load_order)
    rows = [[label] + [number(by_load[label]) for _, by_load, *_ in figures] for label in loads]
    rows.append(["tied pins"] + [number(sum(by_load.values())) for _, by_load, *_ in figures])
    tables.append(list_table("Tied pins by load", ["load"] + labels, rows))

    _, by_load, cells, area = figures[-1]
    rows = [[label, number(by_load[label]), number(cells[label]), number(area[label])]
            for label in sorted(set(by_load) | set(cells), key=load_order)]
    rows.append(["total", number(sum(by_load.values())), number(sum(cells.values())), number(sum(area.values()))])
    tables.append(list_table(f"Tie cells by load, {labels[-1]}",
                             ["load", "tied pins", "tie cells serving only this load", "their area (um2)"], rows))
    return tables


def register_table(summaries):
    first, last = summaries[0], summaries[-1]
    before = registers_by_unit(first)
    after = registers_by_unit(last)
    units = sorted(set(before[0]) | set(after[0]), key=lambda unit: (-after[0][unit], unit))
    if first is last:
        header = ["unit", "registers", "scan flip-flops", "area (um2)"]
        figures = after
    else:
        header = ["unit", f"registers, {first.stage.label}", f"registers, {last.stage.label}",
                  f"scan flip-flops, {last.stage.label}", f"area (um2), {first.stage.label}",
                  f"area (um2), {last.stage.label}"]
        figures = (before[0], after[0], after[1], before[2], after[2])
    rows = [[f"``{unit}``"] + [number(figure[unit]) for figure in figures] for unit in units]
    rows.append(["total"] + [number(sum(figure.values())) for figure in figures])
    return [list_table("Registers by unit", header, rows)]


def hold_tables(summaries):
    tables = []
    for summary in summaries:
        if not any(summary.count[kind] for kind in HOLD):
            continue
        figures = hold_figures(summary)
        rows = [[label] + [number(figure[label]) for figure in figures]
                for label in sorted(set(figures[0]) | set(figures[1]), key=load_order)]
        rows.append(["total"] + [number(sum(figure.values())) for figure in figures])
        tables.append(list_table(f"Hold cells by what they drive, {summary.stage.label}",
                                 ["load", "hold cells driving it", "hold cells in chains ending there",
                                  "area of those chains (um2)"], rows))
    return tables


def other_table(summaries):
    rows = [[s.stage.label, f"``{name}``", s.stage.cells[name]] for s in summaries for name in sorted(s.members[OTHER])]
    if not rows:
        return []
    return [list_table("Cells that match no rule, counted as other", ["stage", "instance", "master"], rows)]


def report(summaries):
    tables = (inputs_table(summaries) + kind_tables(summaries) + change_tables(summaries) + family_table(summaries)
              + tie_tables(summaries) + register_table(summaries) + hold_tables(summaries) + other_table(summaries))
    return "\n".join(tables)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist (flat Verilog)")
    parser.add_argument("--floorplan", help="DEF at the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--final", help="DEF at the end of the flow")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (repeatable, default: the kit's)")
    parser.add_argument("--out", help="file for the tables (default: standard output)")
    args = parser.parse_args(argv)

    given = [(option, label, getattr(args, option)) for option, label in STAGES if getattr(args, option)]
    if not given:
        parser.error("give at least one of --netlist, --floorplan, --placed and --final")

    try:
        masters = read_lef(args.lef or default_lefs())
        summaries = []
        for option, label, path in given:
            stage = read_verilog(label, path, masters) if option == "netlist" else read_def(label, path)
            check_sizes(stage, masters)
            summary = Summary(stage, masters)
            summary.check_totals()
            summaries.append(summary)
        text = report(summaries)
    except InputError as error:
        print(f"area_report: {error}", file=sys.stderr)
        return 1

    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    for summary in summaries:
        if summary.count[OTHER]:
            print(f"area_report: {summary.stage.label}: cells that match no rule, listed as other: "
                  f"{summary.count[OTHER]:,}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

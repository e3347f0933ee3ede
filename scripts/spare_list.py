#!/usr/bin/env python3
"""Spare cells of the final layout: write their list, or check a list against the layout."""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

from lefdef import Design, Library, unescape

KINDS = ["inv", "buf", "nand2", "nor2", "a21oi", "o21ai", "a22oi", "xor2", "xnor2", "mux2", "dff"]
# The count may follow the kind directly (inv0) or after an underscore (nand2_1).
SPARE_NAME = re.compile(r"spare_(r\d+c\d+|strip)_(" + "|".join(KINDS) + r")_?(\d+)$")
MASTERS = {kind: re.compile(rf"sg13g2_{kind}_\d+$") for kind in KINDS}
MASTERS["dff"] = re.compile(r"sg13g2_sdfrbpq_1$")
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", "high"), "sg13g2_tielo": ("L_LO", "low")}
HEADER = ["instance", "kind", "master", "x_um", "y_um", "orient", "group"]

# Change list statements, each with its word count
FIELDS = {"spare": 2, "net": 2, "connect": 4, "disconnect": 3, "tie": 4, "rename": 3}
CELL_CHANGES = {"add", "insert", "remove", "delete", "move", "place", "swap", "resize", "size", "replace"}


def kit_lef():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def spare_name(name):
    # (group, kind) of a spare instance name, None for any other name
    match = SPARE_NAME.match(name)
    return (match.group(1), match.group(2)) if match else None


def connections(design):
    # Cell pin to net; block ports are left out
    return {(inst, pin): net for net, info in design.nets.items() for inst, pin in info["pins"] if inst != "PIN"}


def tie_nets(design):
    levels = {}
    for net, info in design.nets.items():
        for inst, pin in info["pins"]:
            tie = TIE_CELLS.get(design.masters.get(inst))
            if tie and pin == tie[0]:
                levels[net] = tie[1]
    return levels


def signal_pins(macro):
    return sorted((pin, direction) for pin, direction in macro["directions"].items() if pin not in macro["supplies"])


def spare_state(design, inst, kind, pins, ties):
    # Faults and uses of one spare as laid out: inputs on tie nets, outputs on no net
    master = design.masters[inst]
    macro = design.library.macros.get(master)
    if macro is None:
        return [f"master {master} is not in the LEF"], []
    faults, uses = [], []
    for pin, direction in signal_pins(macro):
        net = pins.get((inst, pin))
        if direction == "OUTPUT":
            if net:
                uses.append(f"output {pin} on net {net}")
        elif net is None:
            faults.append(f"input {pin} on no net")
        elif net not in ties:
            uses.append(f"input {pin} on net {net}, not a tie net")
        elif kind == "dff" and pin == "CLK" and ties[net] != "low":
            faults.append(f"CLK tied {ties[net]}, not low")
    return faults, uses


def layout_spares(design, renamed=None):
    # Rows of the placed spares, sorted by group and instance, and faults of names and placement.
    # A spare renamed by the change list keeps the kind and group of its old name.
    renamed = renamed or {}
    rows, faults = [], []
    for inst, master in design.masters.items():
        name = renamed.get(inst, inst)
        if not name.startswith("spare_"):
            continue
        parsed = spare_name(name)
        if parsed is None:
            faults.append(f"{inst}: name is not spare_<group>_<kind><count>")
            continue
        if inst not in design.places:
            faults.append(f"{inst}: not placed")
            continue
        x, y, orient = design.places[inst]
        rows.append({"instance": inst, "kind": parsed[1], "master": master, "x_um": x, "y_um": y,
                     "orient": orient, "group": parsed[0]})
    rows.sort(key=lambda row: (natural(row["group"]), natural(row["instance"])))
    return rows, faults


def read_list(path):
    # Rows by instance, each with its line number, and the faults of lines that do not parse
    rows, faults = {}, []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        faults.append(f"{path} line 1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            faults.append(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
            continue
        row = dict(zip(HEADER, fields), line=number)
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            faults.append(f"{path} line {number}: place {fields[3]} {fields[4]} is not a number pair")
            continue
        if row["instance"] in rows:
            faults.append(f"{path} line {number}: {row['instance']} listed again "
                          f"(first on line {rows[row['instance']]['line']})")
            continue
        rows[row["instance"]] = row
    return rows, faults


def parse_changes(path, fault):
    # (line, keyword, names without escapes) of each statement; lines that do not parse go to fault
    statements = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword not in FIELDS:
            note = " (a metal-only ECO never adds, removes or moves a cell)" if keyword in CELL_CHANGES else ""
            fault(number, f"unknown keyword {keyword}{note}")
        elif len(words) != FIELDS[keyword]:
            fault(number, f"{keyword} has {len(words) - 1} fields, {FIELDS[keyword] - 1} expected")
        elif keyword == "tie" and words[3] not in ("low", "high"):
            fault(number, f"tie level {words[3]} is neither low nor high")
        else:
            statements.append((number, keyword, [unescape(word) for word in words[1:]]))
    return statements


def renamed_spares(path, design):
    # New name to old name of every spare that the change list renames, and the faults of its renames
    faults = []

    def fault(number, text):
        faults.append(f"{path} line {number}: {text}")

    renamed, lines, given = {}, {}, {}
    for number, keyword, fields in parse_changes(path, fault):
        if keyword != "rename":
            continue
        name, new_name = fields
        if not spare_name(name):
            fault(number, f"{name} is renamed but is not a spare")
        elif name in lines:
            fault(number, f"spare {name} renamed twice (first on line {lines[name]})")
        elif new_name in given:
            fault(number, f"new name {new_name} is already given on line {given[new_name]}")
        elif new_name.startswith("spare_"):
            fault(number, f"new name {new_name} begins with spare_")
        elif new_name not in design.masters:
            still = f" ({name} still is)" if name in design.masters else ""
            fault(number, f"{new_name}, the new name of {name}, is not in the layout{still}")
        elif name in design.masters:
            fault(number, f"{name} is in the layout beside its new name {new_name}")
        else:
            renamed[new_name] = name
        lines.setdefault(name, number)
        given.setdefault(new_name, number)
    return renamed, faults


def usage(rows, used):
    # Spares, used and free by group, then by kind
    table = []
    for title, order in (("group", natural), ("kind", KINDS.index)):
        counts = Counter(row[title] for row in rows)
        taken = Counter(row[title] for row in rows if row["instance"] in used)
        table.append(f"  {title:<7} {'spares':>6} {'used':>6} {'free':>6}")
        for value in sorted(counts, key=order):
            table.append(f"  {value:<7} {counts[value]:>6} {taken[value]:>6} {counts[value] - taken[value]:>6}")
    table.append(f"  {'all':<7} {len(rows):>6} {len(used):>6} {len(rows) - len(used):>6}")
    return table


def missing_files(paths):
    return [f"{path}: no such file" for path in paths if not Path(path).is_file()]


def write(args):
    faults = missing_files([args.def_path, *(args.lef or []), *([args.changes] if args.changes else [])])
    if faults:
        return faults
    library = Library(args.lef or [])
    design = Design(args.def_path, library)
    renamed, faults = renamed_spares(args.changes, design) if args.changes else ({}, [])
    rows, layout_faults = layout_spares(design, renamed)
    faults += layout_faults
    if not rows:
        faults.append(f"{args.def_path}: no spare cells")
    digits = max(0, math.ceil(math.log10(design.dbu)))
    with open(args.out, "w") as out:
        out.write("\t".join(HEADER) + "\n")
        for row in rows:
            out.write(f"{row['instance']}\t{row['kind']}\t{row['master']}\t{row['x_um']:.{digits}f}\t"
                      f"{row['y_um']:.{digits}f}\t{row['orient']}\t{row['group']}\n")

    # Summary
    groups = {row["group"] for row in rows}
    print(f"{len(rows)} spares in {len(groups)} groups written to {args.out}")
    for kind, count in sorted(Counter(row["kind"] for row in rows).items(), key=lambda item: KINDS.index(item[0])):
        print(f"  {kind:<6} {count:>5}")
    if args.lef:
        area = 0.0
        for row in rows:
            if row["master"] not in library.sizes:
                faults.append(f"{row['instance']}: master {row['master']} is not in the LEF")
                continue
            width, height = library.sizes[row["master"]]
            area += width * height
        print(f"  area {area:.2f} um2")
    for new_name, name in sorted(renamed.items()):
        print(f"  {new_name} is spare {name}")
    return faults


def check(args):
    lefs = args.lef or [kit_lef()]
    faults = missing_files([args.def_path, args.list, *lefs, *([args.changes] if args.changes else [])])
    if faults:
        return faults
    listed, faults = read_list(args.list)
    design = Design(args.def_path, Library(lefs))
    renamed, rename_faults = renamed_spares(args.changes, design) if args.changes else ({}, [])
    faults += rename_faults
    rows, layout_faults = layout_spares(design, renamed)
    faults += layout_faults
    placed = {row["instance"]: row for row in rows}
    tolerance = 0.5 / design.dbu + 1e-9

    # List against layout
    for inst, row in listed.items():
        if inst not in placed:
            faults.append(f"{args.list} line {row['line']}: {inst} is not a spare in the layout")
            continue
        actual = placed[inst]
        for key in ("kind", "master", "orient", "group"):
            if row[key] != actual[key]:
                faults.append(f"{inst}: {key} {actual[key]} in the layout, {row[key]} in the list")
        if abs(row["x_um"] - actual["x_um"]) > tolerance or abs(row["y_um"] - actual["y_um"]) > tolerance:
            faults.append(f"{inst}: placed at ({actual['x_um']:g}, {actual['y_um']:g}), listed at "
                          f"({row['x_um']:g}, {row['y_um']:g})")
    for inst in placed:
        if inst not in listed:
            faults.append(f"{inst}: spare in the layout but not in the list")
    if not placed and not listed:
        faults.append("no spare cells in the layout or the list")

    # Connections
    pins = connections(design)
    ties = tie_nets(design)
    used = set()
    for row in rows:
        inst = row["instance"]
        if not MASTERS[row["kind"]].match(row["master"]):
            faults.append(f"{inst}: master {row['master']} is not a cell of kind {row['kind']}")
        state, uses = spare_state(design, inst, row["kind"], pins, ties)
        faults += [f"{inst}: {text}" for text in state]
        if uses:
            used.add(inst)
            if args.allow_used:
                print(f"  used {inst}: {'; '.join(uses)}")
            else:
                faults.append(f"{inst}: used, {'; '.join(uses)}")
        elif inst in renamed:
            faults.append(f"{inst}: renamed from {renamed[inst]} but not connected")
    if rows:
        print("\n".join(usage(rows, used)))
    if faults:
        return faults
    groups = {row["group"] for row in rows}
    if used:
        print(f"  {len(used)} spares used")
    print(f"SPARE LIST PASSED {len(rows)} spares in {len(groups)} groups")
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="list the spares of a final DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--out", required=True, help="spare list to write (TSV)")
    writer.add_argument("--lef", action="append", help="LEF for the spares' area")
    writer.add_argument("--changes", help="change list whose renamed spares are listed under their new names")
    checker = commands.add_parser("check", help="compare a spare list with a final DEF")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--list", required=True, help="spare list (TSV)")
    checker.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the kit's)")
    checker.add_argument("--allow-used", action="store_true", help="accept spares that an ECO used")
    checker.add_argument("--changes", help="change list whose renamed spares are taken under their new names")
    args = parser.parse_args()

    faults = write(args) if args.command == "write" else check(args)
    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"SPARE LIST FAILED: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check the change list of a metal-only ECO against the final layout and its spare list, before any edit."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from lefdef import Design, Library
from spare_list import (TIE_CELLS, connections, missing_files, parse_changes, read_list, signal_pins, spare_name,
                        spare_state, tie_nets)

FLOP = re.compile(r"sg13g2_s?df\w*$")


class Model:
    """Connections of the layout as the list changes them."""

    def __init__(self, design):
        self.design = design
        self.pin_net = connections(design)
        self.members = {net: set(info["pins"]) for net, info in design.nets.items()}
        self.touched = defaultdict(set)

    def move(self, key, net, number):
        old = self.pin_net.pop(key, None)
        if old:
            self.members[old].discard(key)
            self.touched[old].add(number)
        if net:
            self.pin_net[key] = net
            self.members[net].add(key)
            self.touched[net].add(number)

    def roles(self, key):
        inst, pin = key
        if inst == "PIN":
            direction = self.design.port_directions.get(pin, "")
            return {"INPUT": {"driver"}, "OUTPUT": {"load"}}.get(direction, {"driver", "load"})
        macro = self.design.library.macros.get(self.design.masters.get(inst))
        if macro is None:
            return set()
        direction = macro["directions"].get(pin, "")
        return {"OUTPUT": {"driver"}, "INPUT": {"load"}}.get(direction, {"driver", "load"})

    def drivers(self, net):
        return sorted(key for key in self.members[net] if "driver" in self.roles(key))

    def loads(self, net):
        return sorted(key for key in self.members[net] if "load" in self.roles(key))


def pin_name(key):
    return f"{key[0]}/{key[1]}" if key[0] != "PIN" else f"port {key[1]}"


def tie_cells(design, pins):
    # (level, x, y, net) of every placed tie cell
    found = []
    for cell, master in design.masters.items():
        pin, level = TIE_CELLS.get(master, (None, None))
        if pin and (cell, pin) in pins and cell in design.places:
            x, y, _ = design.places[cell]
            found.append((level, x, y, pins[(cell, pin)]))
    return found


# The library's fan-out limit, which also bounds a tie cell, and the plan's span of a tie net
TIE_FANOUT = 8
TIE_REACH_UM = 80.0


def nearest_tie(design, cells, model, inst, level):
    """The nearest tie net of that level with room for one more pin, and its distance."""
    x, y, _ = design.places.get(inst, (0.0, 0.0, "N"))
    distances = sorted((abs(cx - x) + abs(cy - y), net) for kind, cx, cy, net in cells
                       if kind == level and len(model.loads(net)) < TIE_FANOUT)
    return distances[0] if distances else (None, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--spares", required=True, help="spare list from spare_list.py write")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pins")
    parser.add_argument("--touched", help="file for the names of the nets the list touches")
    parser.add_argument("--resolved", help="file for the list with each tie named by its net, for the ECO stage")
    args = parser.parse_args()

    faults = []

    def fault(lines, text):
        lines = sorted(lines) if isinstance(lines, (set, list)) else [lines]
        faults.append((lines, f"line {', '.join(map(str, lines))}: {text}"))

    missing = missing_files([args.changes, args.def_path, args.spares, *args.lef])
    if missing:
        return finish([([0], text) for text in missing], args)
    statements = parse_changes(args.changes, fault)
    if not statements and not faults:
        faults.append(([0], f"{args.changes}: no statements"))
    spares, list_faults = read_list(args.spares)
    faults += [([0], text) for text in list_faults]
    library = Library(args.lef)
    design = Design(args.def_path, library)
    model = Model(design)
    ties = tie_nets(design)
    cells = tie_cells(design, model.pin_net)

    # Claims and new nets first, so that their order in the list does not matter
    claimed = {}
    made = {}
    for number, keyword, fields in statements:
        name = fields[0]
        if keyword == "spare":
            if name not in spares:
                fault(number, f"{name} is not a spare (not in the spare list)")
            elif name in claimed:
                fault(number, f"spare {name} claimed twice (first on line {claimed[name]})")
            elif name not in design.masters:
                fault(number, f"spare {name} is in the spare list but not in the layout")
            else:
                claimed[name] = number
                broken, uses = spare_state(design, name, spares[name]["kind"], model.pin_net, ties)
                for text in uses:
                    fault(number, f"spare {name} is already used: {text}")
                for text in broken:
                    fault(number, f"spare {name} is not laid out as a spare: {text}")
        elif keyword == "net":
            if name in design.nets:
                fault(number, f"net {name} already exists")
            elif name in made:
                fault(number, f"net {name} made twice (first on line {made[name]})")
            else:
                made[name] = number
                model.members[name] = set()

    # Renames, checked once every claim is known
    asked = {fields[0] for _, keyword, fields in statements if keyword == "spare"}
    renamed = {}
    targets = {}
    for number, keyword, fields in statements:
        if keyword != "rename":
            continue
        name, new_name = fields
        if name not in asked:
            fault(number, f"rename of {name}, which no spare statement claims")
        elif name in renamed:
            fault(number, f"spare {name} renamed twice (first on line {renamed[name]})")
        else:
            renamed[name] = number
        if new_name in design.masters:
            fault(number, f"new name {new_name} is already an instance of the layout")
        elif new_name in targets:
            fault(number, f"new name {new_name} is already given to {targets[new_name][1]} on line "
                          f"{targets[new_name][0]}")
        elif new_name.startswith("spare_"):
            fault(number, f"new name {new_name} begins with spare_, so the cell would still read as a free spare")
        else:
            targets[new_name] = (number, name)

    # Pin statements in order
    resolved = {}
    changed = {}
    spare_outputs = []
    for number, keyword, fields in statements:
        if keyword in ("spare", "net", "rename"):
            continue
        inst, pin = fields[0], fields[1]
        if inst in targets:
            line, name = targets[inst]
            fault(number, f"{inst} is the new name of spare {name} (line {line}); pin statements use the spare's "
                          f"name, since the rename comes last")
            continue
        master = design.masters.get(inst)
        macro = library.macros.get(master)
        if master is None:
            fault(number, f"no instance {inst}")
            continue
        if macro is None:
            fault(number, f"master {master} of {inst} is not in the LEF")
            continue
        if pin not in macro["directions"] or pin in macro["supplies"]:
            fault(number, f"no signal pin {pin} on {inst} ({master})")
            continue
        key = (inst, pin)
        if key in changed:
            fault(number, f"{inst}/{pin} changed twice (first on line {changed[key]})")
            continue
        changed[key] = number
        spare = inst in spares or spare_name(inst)
        if spare and inst not in claimed:
            fault(number, f"{inst} is a spare that the list does not claim")
            continue
        output = macro["directions"][pin] == "OUTPUT"
        if keyword == "connect":
            net = fields[2]
            if net not in model.members:
                fault(number, f"no net {net} in the layout or the list")
            elif model.pin_net.get(key) == net:
                fault(number, f"{inst}/{pin} is already on {net}")
            else:
                if spare and output:
                    spare_outputs.append((number, key, net))
                model.move(key, net, number)
        elif keyword == "disconnect":
            if not output:
                fault(number, f"disconnect of input pin {inst}/{pin} (tie it instead)")
            elif spare:
                fault(number, f"disconnect of spare pin {inst}/{pin}")
            elif key not in model.pin_net:
                fault(number, f"{inst}/{pin} is on no net")
            else:
                model.move(key, None, number)
        else:
            level = fields[2]
            distance, net = nearest_tie(design, cells, model, inst, level)
            if output:
                fault(number, f"tie of output pin {inst}/{pin}")
            elif net is None:
                fault(number, f"no tie-{level} cell with room for another pin in the layout")
            elif distance > TIE_REACH_UM:
                fault(number, f"the nearest tie-{level} cell with room lies {distance:.0f} um from {inst}")
            elif ties.get(model.pin_net.get(key)) == level:
                fault(number, f"{inst}/{pin} is already tied {level}")
            else:
                model.move(key, net, number)
                resolved[number] = f"connect {inst} {pin} {net}"

    # Connections after the list
    crowded = set()
    for number, key, net in spare_outputs:
        others = [pin_name(other) for other in model.drivers(net) if other != key]
        if others:
            fault(number, f"spare output {pin_name(key)} joins net {net}, which keeps driver {', '.join(others)}")
            crowded.add(net)
    for net, lines in sorted(model.touched.items()):
        unknown = [pin_name(key) for key in sorted(model.members[net]) if not model.roles(key)]
        if unknown:
            fault(lines, f"net {net}: no LEF for the master of {', '.join(unknown)}, so its drivers are unknown")
            continue
        drivers, loads = model.drivers(net), model.loads(net)
        if not drivers and not loads:
            fault(lines, f"net {net} is left with no driver and no load")
            continue
        if not drivers:
            fault(lines, f"net {net} has no driver")
        elif len(drivers) > 1 and net not in crowded:
            fault(lines, f"net {net} has {len(drivers)} drivers: {', '.join(map(pin_name, drivers))}")
        if not loads:
            fault(lines, f"net {net} has no load")
        before = len([key for key in design.nets[net]["pins"] if "load" in model.roles(key)]) if net in design.nets else 0
        if len(loads) > TIE_FANOUT and len(loads) > before:
            fault(lines, f"net {net} would drive {len(loads)} loads, over the library's fan-out limit of {TIE_FANOUT}")
    for net, number in made.items():
        if not model.members[net]:
            fault(number, f"net {net} is made but never used")
    for inst, number in claimed.items():
        macro = library.macros.get(design.masters[inst])
        for pin, direction in signal_pins(macro) if macro else []:
            net = model.pin_net.get((inst, pin))
            if direction == "OUTPUT" and (net is None or not model.loads(net)):
                fault(number, f"spare {inst} output {pin} drives nothing")
        if spares[inst]["kind"] != "dff":
            continue
        net = model.pin_net.get((inst, "CLK"))
        flops = []
        if net in design.nets and net not in ties:
            flops = [cell for cell, pin in design.nets[net]["pins"] if pin == "CLK" and cell != inst
                     and FLOP.match(design.masters.get(cell, "")) and not (cell in spares or spare_name(cell))]
        if not flops:
            fault(changed.get((inst, "CLK"), number),
                  f"flop spare {inst} has CLK on {net or 'no net'}, which drives no other flop's CLK "
                  f"(not a leaf net of the clock tree)")

    if not faults:
        renames = f", {len(renamed)} renamed" if renamed else ""
        print(f"CHANGE LIST PASSED: {len(claimed)} spares{renames}, {len(model.touched)} nets touched")
        if args.touched:
            Path(args.touched).write_text("".join(f"{net}\n" for net in sorted(model.touched)))
        if args.resolved:
            Path(args.resolved).write_text("".join(
                resolved.get(number, " ".join([keyword, *fields])) + "\n" for number, keyword, fields in statements))
    return finish(faults, args)


def finish(faults, args):
    if not faults:
        return 0
    for _, text in sorted(faults, key=lambda item: item[0]):
        print(f"MISS {text}")
    print(f"CHANGE LIST FAILED: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    # A touched list left from an earlier run must not pass for this one
    for path in (args.touched, args.resolved):
        if path:
            Path(path).unlink(missing_ok=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())

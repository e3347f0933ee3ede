#!/usr/bin/env python3
"""Power of a sign-off run taken apart by kind, unit and clock gate.

Reads the sign-off power check's instance table, the activity that the workload gave every pin, the
final netlist and the memories' Liberty views, and writes reStructuredText tables:

* power by kind: each SRAM, flip-flops behind each kind of clock gate and on the free clock, the
  clock gates, the clock tree behind gates and above them, other logic, and leakage;
* flip-flops and memories by unit (the first part of their names; logic cells of a flat netlist
  carry no unit);
* each clock gate with the register bits behind it and its enable duty (the share of the workload
  in which its enable pin is high, which is the share of cycles in which its registers load);
* each SRAM with its enable and write-enable duty, and the clock-edge energy that its accesses
  explain against the power that the check gave it.

Usage: power_report.py --instances TSV --activity TCL --netlist V --liberty LIB [--liberty LIB ..]
                       --out RST [--title TEXT]

The tool fails (exit 1) on a missing input, an unparsed line, a clock pin it cannot trace to a clock
port, or a memory whose Liberty view it cannot read: a table it cannot fill is never written as zero.
"""

import argparse
import collections
import csv
import re
import sys

CORE_FREQUENCY_MHZ = 1000.0 / 8.398

FLOP_PATTERN = re.compile(r"^sg13g2_s?dfr")
GATE_PATTERN = re.compile(r"^sg13g2_s?lgcp")
TREE_PATTERN = re.compile(r"^sg13g2_(buf|inv)_")
MACRO_PATTERN = re.compile(r"^RM_IHPSG13_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INPUT_OF_TREE = {"buf": "A", "inv": "A"}


class ReportError(Exception):
    pass


def clean(name):
    """Instance and net names without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); bus pins are left out."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ReportError(f"{path}: no module")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
    for match in statement.finditer(body.group(1)):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin_match in pin.finditer(pins):
            if pin_match.group(2) is not None:
                connections[pin_match.group(1)] = clean(pin_match.group(2))
        instances[clean(name)] = (cell, connections)
    if not instances:
        raise ReportError(f"{path}: no instances read")
    return instances


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            raise ReportError(f"{path}: header lacks {sorted(need)}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((clean(row["instance"]), row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                             float(row["leakage_w"]), float(row["total_w"])))
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed line")
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Pin name -> (transitions per second, share of time high)."""
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = line_pattern.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed activity line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError(f"{path}: no activity lines")
    return activity


def read_clock_energies(paths):
    """Cell -> clock pin -> list of (condition, rise energy in pJ) from the memories' Liberty views."""
    energies = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            raise ReportError(f"{path}: no cell")
        pins = {}
        for clock in re.finditer(r"pin\s*\(\s*([AB]_CLK)\s*\)\s*\{", text):
            start = clock.end()
            depth = 1
            position = start
            while depth and position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            block = text[start:position]
            table = []
            for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([\d.eE+-]+)\"?\s*\)", block):
                table.append((power.group(1), float(power.group(2))))
            if not table:
                raise ReportError(f"{path}: no clock energies on {clock.group(1)}")
            pins[clock.group(1)] = table
        if not pins:
            raise ReportError(f"{path}: no clock pins")
        energies[cell.group(1)] = pins
    return energies


def condition_holds(condition, values):
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for name, value in values.items():
        expression = re.sub(rf"\b{name}\b", str(bool(value)), expression)
    if re.search(r"[A-Z]_[A-Z]", expression):
        raise ReportError(f"condition {condition!r} names a pin that is not held")
    return eval(expression, {"__builtins__": {}})


def trace_clocks(instances):
    """Each clock sink -> (root port, nearest clock gate or None); each tree cell -> nearest gate above."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    def walk(net):
        """From a net up the tree: (port, first gate met, cells passed)."""
        gate = None
        passed = []
        seen = set()
        while net in driver:
            if net in seen:
                raise ReportError(f"clock loop at net {net}")
            seen.add(net)
            name = driver[net]
            cell, pins = instances[name]
            if TREE_PATTERN.match(cell):
                passed.append(name)
                net = pins.get("A")
            elif GATE_PATTERN.match(cell):
                if gate is None:
                    gate = name
                passed.append(name)
                net = pins.get("CLK")
            else:
                raise ReportError(f"clock net {net} is driven by {name} ({cell})")
            if net is None:
                raise ReportError(f"clock cell {name} has no input net")
        return net, gate, passed

    sinks = {}
    tree = {}
    for name, (cell, pins) in instances.items():
        clock_pins = []
        if FLOP_PATTERN.match(cell):
            clock_pins = ["CLK"]
        elif MACRO_PATTERN.match(cell):
            clock_pins = [pin for pin in ("A_CLK", "B_CLK") if pin in pins]
        for pin in clock_pins:
            if pin not in pins:
                raise ReportError(f"{name} has no {pin} net")
            port, gate, passed = walk(pins[pin])
            if port not in ("core_clk", "reg_clk"):
                raise ReportError(f"{name}/{pin} traces to {port}, not a clock port")
            sinks[(name, pin)] = (port, gate)
            # Each cell passed has the first gate above it as its own gate
            above = None
            for cell_name in reversed(passed):
                if GATE_PATTERN.match(instances[cell_name][0]):
                    tree[cell_name] = ("gate", above)
                    above = cell_name
                else:
                    tree[cell_name] = ("tree", above)
    return sinks, tree


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "(flat logic)"


# The RTL's gates are the cell u_cell of a clock gate wrapper, and the layout's copies of it in the
# macro bays add a suffix; synthesis names its own.
RTL_GATE = re.compile(r"(.*)\.u_cell(_\w+)?$")


def gate_kind(gate):
    if gate is None:
        return "free clock"
    return "RTL gates" if RTL_GATE.match(gate) else "synthesis gates"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def report(args):
    instances = read_netlist(args.netlist)
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    energies = read_clock_energies(args.liberty)
    sinks, tree = trace_clocks(instances)

    flop_gate = {name: gate for (name, pin), (port, gate) in sinks.items() if pin == "CLK"}
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0])
    total = 0.0
    leakage = 0.0
    macro_rows = []
    missing = 0
    for name, cell, internal, switching, leak, power in rows:
        total += power
        leakage += leak
        if MACRO_PATTERN.match(cell):
            kind = f"SRAM {name.split('.')[0]}"
            macro_rows.append((name, cell, power))
            units[unit_of(name)]["SRAM"][0] += 1
            units[unit_of(name)]["SRAM"][1] += power
        elif FLOP_PATTERN.match(cell):
            if name not in flop_gate:
                missing += 1
                continue
            gate = flop_gate[name]
            kind = f"flip-flops, {gate_kind(gate)}"
            units[unit_of(name)][gate_kind(gate)][0] += 1
            units[unit_of(name)][gate_kind(gate)][1] += power
            if gate is not None:
                gates[gate][0] += 1
                gates[gate][1] += power
        elif name in tree and tree[name][0] == "gate":
            kind = f"clock gates, {gate_kind(name).replace(' gates', '')}"
            gates[name][2] += power
        elif name in tree:
            above = tree[name][1]
            kind = "clock tree above the gates" if above is None else f"clock tree behind {gate_kind(above)}"
            if above is not None:
                gates[above][2] += power
        else:
            kind = "logic, ties, hold and scan buffers"
        kinds[kind][0] += 1
        kinds[kind][1] += power
        kinds[kind][2] += leak
    if missing:
        raise ReportError(f"{missing} flip-flops of the power table are not in the netlist")

    lines = []
    title = args.title or "Power by kind, unit and clock gate"
    lines += [title, "-" * len(title), ""]
    lines.append(f"Total {milliwatts(total)} mW, of which leakage {milliwatts(leakage)} mW "
                 f"({len(rows)} instances).")
    lines.append("")
    table(lines, ["kind", "cells", "mW", "leakage mW"],
          [[kind, count, milliwatts(power), milliwatts(leak)] for kind, (count, power, leak)
           in sorted(kinds.items(), key=lambda item: -item[1][1])])

    lines += ["Flip-flops and SRAMs by unit (mW, with the count):", ""]
    columns = ["free clock", "RTL gates", "synthesis gates", "SRAM"]
    unit_rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(part[1] for part in item[1].values())):
        unit_rows.append([unit] + [f"{milliwatts(parts[column][1])} ({parts[column][0]})" if parts[column][0] else "-"
                                   for column in columns])
    table(lines, ["unit"] + columns, unit_rows)

    lines += ["Clock gates: register bits behind each, enable duty, and the power of the bits and of the "
              "tree behind it (mW). Synthesis gates are summed by unit.", ""]
    gate_rows = []
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, []])
    for gate, (bits, flop_power, tree_power) in gates.items():
        duty = activity.get(f"{gate}.GATE")
        if duty is None:
            raise ReportError(f"no activity for {gate}.GATE")
        if gate_kind(gate) == "RTL gates":
            wrapper, copy = RTL_GATE.match(gate).groups()
            gate_rows.append([wrapper + (f" ({copy[1:]})" if copy else ""), 1, bits, f"{duty[1]:.3f}",
                              milliwatts(flop_power), milliwatts(tree_power)])
        else:
            owner = collections.Counter(unit_of(name) for name, found in flop_gate.items() if found == gate)
            unit = owner.most_common(1)[0][0] if owner else "(none)"
            entry = by_unit[unit]
            entry[0] += 1
            entry[1] += bits
            entry[2] += flop_power
            entry[3] += tree_power
            entry[4].append((duty[1], bits))
    for unit, (count, bits, flop_power, tree_power, duties) in sorted(by_unit.items()):
        weighted = sum(duty * bits_of for duty, bits_of in duties) / max(bits, 1)
        gate_rows.append([f"{unit} (synthesis)", count, bits, f"{weighted:.3f}",
                          milliwatts(flop_power), milliwatts(tree_power)])
    table(lines, ["gate", "gates", "bits", "duty", "flops mW", "gate and tree mW"], gate_rows)

    lines += ["SRAMs: duty of MEN and of WEN by port (the share of the workload in which each is high), "
              "the power that the clock-edge energies of the Liberty view give at those duties (where WEN "
              "moves, the share of accesses that write is taken as its duty), and the power of the check.", ""]
    sram_rows = []
    for name, cell, power in sorted(macro_rows):
        if cell not in energies:
            raise ReportError(f"no Liberty view for {cell}")
        explained = 0.0
        duties = []
        for clock, conditions in sorted(energies[cell].items()):
            port = clock[0]
            pins = {}
            for pin in ("MEN", "WEN", "REN"):
                value = activity.get(f"{name}.{port}_{pin}")
                if value is None:
                    raise ReportError(f"no activity for {name}.{port}_{pin}")
                pins[f"{port}_{pin}"] = value[1]
            men = pins[f"{port}_MEN"]
            wen = pins[f"{port}_WEN"]
            ren = pins[f"{port}_REN"]
            # A held WEN or REN keeps its level on every access. Where WEN moves (REN is then its
            # complement), the share of accesses that write is taken as WEN's duty.
            if wen in (0.0, 1.0) and ren in (0.0, 1.0):
                states = [({"WEN": int(wen), "REN": int(ren)}, 1.0)]
            else:
                states = [({"WEN": 1, "REN": 0}, wen), ({"WEN": 0, "REN": 1}, 1.0 - wen)]
            for values, share in states:
                held = {f"{port}_MEN": 1, f"{port}_WEN": values["WEN"], f"{port}_REN": values["REN"]}
                energy = [pj for condition, pj in conditions if condition_holds(condition, held)]
                if len(energy) != 1:
                    raise ReportError(f"{cell} {clock}: {len(energy)} conditions match {held}")
                explained += energy[0] * 1e-12 * men * share * CORE_FREQUENCY_MHZ * 1e6
            duties.append(f"{port} {men:.3f}/{wen:.3f}")
        sram_rows.append([name.split(".")[0], ", ".join(duties), milliwatts(explained), milliwatts(power)])
    table(lines, ["SRAM", "MEN/WEN duty", "access mW", "check mW"], sram_rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power report: {len(rows)} instances, {len(gates)} gates, {len(macro_rows)} SRAMs -> {args.out}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    args = parser.parse_args(argv)
    try:
        report(args)
    except (OSError, ReportError) as error:
        print(f"power report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

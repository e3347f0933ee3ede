#!/usr/bin/env python3
"""Give a timing view's port checks the margins that their causes, measured on the routed block, call for.

Two causes are known. A bound that ignores clock latency gives its port the latency that it ignores,
and at the slow corner every check gets the largest gain of any input check with the aging in the
delay tables over the aging as a derate. Neither reads the view's own comparison with flat timing."""
import argparse
import math
import re
import sys

# Check groups that bound each input figure
CHECK_TYPES = {
    "setup_slack": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "hold_slack": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}
KINDS = ("check", "latency")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CAUSES = {
    "latency": "clock latency that the port's bound ignores",
    "aging": "aging in the delay tables against aging as a derate",
    "probe": "probe",
}


def read_causes(path):
    """Return {(kind, port, figure): ns or None}; raise ValueError on any line it can't read."""
    causes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            kind, port, figure, value = fields
            if kind not in KINDS or figure not in CHECK_TYPES or not port:
                raise ValueError(f"{path}:{number}: unknown kind or figure in {line.strip()!r}")
            key = (kind, port, figure)
            if key in causes:
                raise ValueError(f"{path}:{number}: {kind} {port} {figure} given twice")
            try:
                causes[key] = None if value == "-" else float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: value {value!r} is not a number") from None
            if kind == "latency" and (causes[key] is None or causes[key] < 0):
                raise ValueError(f"{path}:{number}: latency of {port} is {value}")
    if not any(kind == "check" and value is not None for (kind, _, _), value in causes.items()):
        raise ValueError(f"{path}: no input check")
    return causes


def aging_gain(tables, derate):
    """Largest slack gain of any input check with the aging in the tables over the aging as a derate.

    Returns the gain in ns, never below zero, and the port and figure that set it."""
    checks = {key for key in tables if key[0] == "check"}
    other = {key for key in derate if key[0] == "check"}
    if checks != other:
        only = sorted(checks ^ other)[0]
        raise ValueError(f"the aging sides hold different checks, first {only[1]} {only[2]}")
    gain, worst = 0.0, None
    for key in sorted(checks):
        if (tables[key] is None) != (derate[key] is None):
            raise ValueError(f"{key[1]} {key[2]}: only one aging side has a path")
        if tables[key] is not None and tables[key] - derate[key] > gain:
            gain, worst = tables[key] - derate[key], key[1:]
    return gain, worst


def round_up(ns):
    """Round up to the picosecond, in ns."""
    return math.ceil(ns * 1000 - 1e-6) / 1000


def derive(tables, derate):
    """Return {(port, figure): [(ns, cause, measured ns)]} and the aging margin with its gain and check."""
    gain, worst = aging_gain(tables, derate)
    aging = round_up(gain) if gain > 0 else 0.0
    margins = {}
    for (kind, port, figure), value in sorted(tables.items()):
        if value is None:
            continue
        if kind == "latency" and value > 0:
            margins.setdefault((port, figure), []).append((round_up(value), "latency", value))
        elif kind == "check" and aging > 0:
            margins.setdefault((port, figure), []).append((aging, "aging", gain))
    return margins, (aging, gain, worst)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at character {start} is never closed")


def shift_values(body, margin):
    """Add margin to every number of the values() tables in a timing group."""
    def shift_table(match):
        return NUMBER.sub(lambda number: f"{float(number.group(0)) + margin:.5f}", match.group(0))
    return re.sub(r"values\s*\([^)]*\)", shift_table, body)


def add_margin(text, port, figure, margin):
    """Return the library with margin added to the port's checks of the figure, and the groups changed."""
    found = re.search(r'pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)
    if not found:
        raise ValueError(f"no pin {port} in the library")
    start = found.end() - 1
    end = group_end(text, start)
    pin = text[start:end]
    changed = 0
    pieces = []
    at = 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        if timing.start() < at:
            continue
        close = group_end(pin, timing.end() - 1)
        body = pin[timing.start():close]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        pieces.append(pin[at:timing.start()])
        if kind and kind.group(1) in CHECK_TYPES[figure]:
            body = shift_values(body, margin)
            changed += 1
        pieces.append(body)
        at = close
    pieces.append(pin[at:])
    if changed == 0:
        raise ValueError(f"pin {port} has no {figure.split('_')[0]} check")
    return text[:start] + "".join(pieces) + text[end:], changed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="view as the model writer wrote it")
    parser.add_argument("--causes", help="causes measured on the block as the view was written (aging in the tables)")
    parser.add_argument("--aging-as-derate", help="the same measured with the aging as a derate")
    parser.add_argument("--out", required=True, help="view to write")
    parser.add_argument("--table", help="margin table to write, one row a port, check and cause")
    parser.add_argument("--name", default="view", help="view name for the table")
    parser.add_argument("--shift", nargs=3, action="append", default=[], metavar=("PORT", "FIGURE", "NS"),
                        help="move one port's checks by a further fixed amount, for a probe of the check")
    args = parser.parse_args(argv)

    try:
        with open(args.lib) as handle:
            text = handle.read()
        margins = {}
        aging, gain, worst = 0.0, 0.0, None
        if args.causes or args.aging_as_derate:
            if not (args.causes and args.aging_as_derate):
                raise ValueError("--causes and --aging-as-derate go together")
            margins, (aging, gain, worst) = derive(read_causes(args.causes), read_causes(args.aging_as_derate))
        for port, figure, amount in args.shift:
            if figure not in CHECK_TYPES:
                raise ValueError(f"--shift figure {figure} is not one of {', '.join(CHECK_TYPES)}")
            margins.setdefault((port, figure), []).append((float(amount), "probe", float(amount)))

        # Every check with its total, and a line for each one that more than the aging reaches
        rows = []
        aged = 0
        for (port, figure), parts in sorted(margins.items()):
            parts.sort(key=lambda part: list(CAUSES).index(part[1]))
            total = round(sum(ns for ns, _, _ in parts), 6)
            text, changed = add_margin(text, port, figure, total)
            check = figure.split("_")[0]
            if [cause for _, cause, _ in parts] == ["aging"]:
                aged += 1
                continue
            reasons = ", ".join(f"{cause} {ns * 1000:+.0f} ps" for ns, cause, _ in parts)
            print(f"margin {total * 1000:+.0f} ps on {port} {check} ({changed} check groups: {reasons})")
            rows.extend((port, check, ns, cause, measured) for ns, cause, measured in parts if cause != "aging")
            aged += any(cause == "aging" for _, cause, _ in parts)
    except (OSError, ValueError) as error:
        print(f"VIEW MARGIN FAILED: {error}")
        return 1

    if aging > 0:
        print(f"margin {aging * 1000:+.0f} ps on every input check ({aged} checks: aging, "
              f"largest gain {gain * 1000:.1f} ps at {worst[0]} {worst[1].split('_')[0]})")
        rows.append(("every input", "setup and hold", aging, "aging", gain))
    else:
        print(f"no aging margin (largest gain {gain * 1000:.1f} ps)" if args.causes else "no causes read")
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("view\tport\tcheck\tmargin_ps\tcause\tmeasured_ps\n")
            for port, check, ns, cause, measured in rows:
                handle.write(f"{args.name}\t{port}\t{check}\t{ns * 1000:.0f}\t{CAUSES[cause]}\t{measured * 1000:.1f}\n")
    print(f"{len(margins)} checks with margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Give a timing view's port checks the margin that its comparison with flat timing shows.

A check gets the larger of its optimism as written and under the chip's derate, since the chip's
derate on a cell moves its delays and never its checks."""
import argparse
import math
import re
import sys

from view_timing import optimism, read_figures

# Check groups that bound each input figure
CHECK_TYPES = {
    "setup_slack": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "hold_slack": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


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
    parser.add_argument("--view", help="figures of that view in the harness")
    parser.add_argument("--flat", action="append", default=[], help="figures of the flat block, one file a setting")
    parser.add_argument("--out", required=True, help="view to write")
    parser.add_argument("--threshold", type=float, default=0.001,
                        help="optimism below which a check keeps its arcs, ns")
    parser.add_argument("--shift", nargs=3, action="append", default=[], metavar=("PORT", "FIGURE", "NS"),
                        help="move one port's checks by a fixed amount instead, for a probe of the check")
    args = parser.parse_args(argv)

    margins = []
    try:
        with open(args.lib) as handle:
            text = handle.read()
        if args.view or args.flat:
            if not (args.view and args.flat):
                raise ValueError("--view and --flat go together")
            view = read_figures(args.view)
            flat = {}
            for path in args.flat:
                flat.update(read_figures(path))
            worst = {}
            for key in sorted(view):
                setting, port, figure = key
                if figure not in CHECK_TYPES or key not in flat:
                    continue
                if view[key] is None or flat[key] is None:
                    continue
                ahead = optimism(figure, view[key], flat[key])
                if ahead > worst.get((port, figure), 0.0):
                    worst[(port, figure)] = ahead
            for (port, figure), ahead in sorted(worst.items()):
                if ahead > args.threshold:
                    margins.append((port, figure, math.ceil(ahead * 1000 - 1e-6) / 1000, ahead))
        for port, figure, amount in args.shift:
            if figure not in CHECK_TYPES:
                raise ValueError(f"--shift figure {figure} is not one of {', '.join(CHECK_TYPES)}")
            margins.append((port, figure, float(amount), None))
        for port, figure, margin, ahead in margins:
            text, changed = add_margin(text, port, figure, margin)
            reason = "probe" if ahead is None else f"optimistic by {ahead * 1000:.1f} ps"
            print(f"margin {margin * 1000:+.0f} ps on {port} {figure.split('_')[0]} ({changed} check groups, {reason})")
    except (OSError, ValueError) as error:
        print(f"VIEW MARGIN FAILED: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(margins)} ports with margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())

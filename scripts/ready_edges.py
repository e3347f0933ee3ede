#!/usr/bin/env python3
"""Compare the port traces (+ready_trace) of two products' runs of one testbench case.

The modulator samples and the strobes must be the same cycle for cycle. The frm_ready edges are
paired in order, and every pair whose cycles differ is listed with the strobe before it.
"""

import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "STROBE": re.compile(r"STROBE (\d+)$"),
    "READY": re.compile(r"READY (\d+) ([01x])$"),
    "MOD": re.compile(r"MOD (\d+) ([0-9a-f]{4}) ([0-9a-f]{4}) ([01])$"),
}


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}") from None
    trace = {kind: [] for kind in PATTERNS}
    passed = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        kind = line.split(" ", 1)[0]
        if kind in PATTERNS:
            match = PATTERNS[kind].match(line)
            if not match:
                raise TraceError(f"{path}:{number}: unreadable trace line: {line}")
            trace[kind].append(tuple(match.groups()))
        elif line.startswith("BENCH FAIL"):
            raise TraceError(f"{path}:{number}: the run failed: {line}")
        elif line == "BENCH PASS":
            passed = True
    if not passed:
        raise TraceError(f"{path}: no BENCH PASS, so the run did not finish")
    for kind in ("STROBE", "READY", "MOD"):
        if not trace[kind]:
            raise TraceError(f"{path}: no {kind} lines; was the run made with +ready_trace?")
    return trace


def strobe_before(strobes, cycle):
    number, at = 0, None
    for index, (strobe,) in enumerate(strobes, 1):
        if int(strobe) < cycle:
            number, at = index, int(strobe)
    return number, at


def compare(before, after):
    """Return (problems, rows): what breaks identity, and the frm_ready edges that moved."""
    problems = []
    for kind, what in (("STROBE", "strobe"), ("MOD", "modulator sample")):
        first, second = before[kind], after[kind]
        for index, (one, two) in enumerate(zip(first, second)):
            if one != two:
                problems.append(f"{what} {index}: {' '.join(one)} against {' '.join(two)}")
                break
        if len(first) != len(second):
            problems.append(f"{len(first)} {what}s against {len(second)}")

    rows = []
    first, second = before["READY"], after["READY"]
    for index, (one, two) in enumerate(zip(first, second)):
        if one[1] != two[1]:
            problems.append(f"frm_ready edge {index} goes to {one[1]} against {two[1]}: the windows do not pair")
            break
        if one[0] != two[0]:
            cycle = int(one[0])
            strobe, at = strobe_before(before["STROBE"], cycle)
            rows.append({"edge": index, "level": one[1], "before": cycle, "after": int(two[0]),
                         "strobe": strobe, "from_strobe": cycle - at if at is not None else None})
    if len(first) != len(second):
        problems.append(f"{len(first)} frm_ready edges against {len(second)}")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="log of the reference product's run")
    parser.add_argument("after", help="log of the other product's run")
    parser.add_argument("--names", default="before,after", help="the two products' names, for the table")
    args = parser.parse_args()
    name_before, name_after = args.names.split(",")

    try:
        before = read_trace(args.before)
        after = read_trace(args.after)
    except TraceError as error:
        print(f"ready_edges: {error}")
        return 1

    problems, rows = compare(before, after)
    print(f"{len(before['STROBE'])} strobes, {len(before['MOD'])} modulator samples, "
          f"{len(before['READY'])} and {len(after['READY'])} frm_ready edges")
    if rows:
        print(f"{'edge':>5} {'to':>3} {'strobe':>6} {'after strobe':>12} {name_before:>10} {name_after:>10} {'shift':>6}")
        for row in rows:
            print(f"{row['edge']:>5} {row['level']:>3} {row['strobe']:>6} {row['from_strobe']!s:>12} "
                  f"{row['before']:>10} {row['after']:>10} {row['after'] - row['before']:>+6}")
    print(f"{len(rows)} frm_ready edges moved")
    for problem in problems:
        print(f"MISMATCH {problem}")
    if problems:
        print("ready edges: FAIL")
        return 1
    print("ready edges: PASS, strobes and modulator stream identical cycle for cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())

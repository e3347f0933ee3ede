#!/usr/bin/env python3
"""Read the placed-design gate's log and fail on any unmatched constraint, unconstrained endpoint, illegal macro or open supply."""
import re
import sys

BAD = [
    (re.compile(r"unconstrained endpoint", re.I), "unconstrained endpoint"),
    (re.compile(r"\bnot found\b|no valid objects|matched no|no .* matched|matches nothing", re.I), "constraint that matches nothing"),
    (re.compile(r"no clock|unclocked", re.I), "register without a clock"),
    (re.compile(r"combinational loop", re.I), "combinational loop"),
    (re.compile(r"^\[ERROR", re.M), "tool error"),
    (re.compile(r"unconnected|disconnected|floating", re.I), "unconnected supply"),
]


def main(path):
    text = open(path).read()
    misses = []
    for pattern, label in BAD:
        for line in text.splitlines():
            if pattern.search(line):
                misses.append(f"{label}: {line.strip()}")
    macros = re.findall(r"^CHECK macro (\S+) (\S+) (\S+) inside=(\d)", text, re.M)
    if len(macros) != 10:
        misses.append(f"expected 10 macros, found {len(macros)}")
    for name, status, orient, inside in macros:
        if status not in ("FIRM", "LOCKED", "PLACED") or orient not in ("R0", "MX") or inside != "1":
            misses.append(f"illegal macro: {name} {status} {orient} inside={inside}")
    if "CHECK done" not in text:
        misses.append("the gate did not run to its end")
    for mode in ("func", "shift"):
        if f"CHECK mode {mode}" not in text:
            misses.append(f"mode {mode} not checked")
    for miss in misses:
        print("MISS", miss)
    print(f"placed-design gate: {len(macros)} macros, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

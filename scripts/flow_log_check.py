#!/usr/bin/env python3
"""Read the placed-design gate's log and fail on any unmatched constraint, unconstrained endpoint, illegal macro or open supply."""
import argparse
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


UNCLOCKED = re.compile(r"There are (\d+) unclocked register/latch pins")
SPARE_CLOCK = re.compile(r"^spare_\w+/CLK$")


def spare_clocks(lines, start):
    """Whether the pins listed after an unclocked-register warning are all clock pins of spare flops."""
    count = int(UNCLOCKED.search(lines[start]).group(1))
    pins = [line.strip() for line in lines[start + 1:start + 1 + count]]
    return len(pins) == count and all(SPARE_CLOCK.match(pin) for pin in pins)


def main(path, expected_macros):
    text = open(path).read()
    lines = text.splitlines()
    misses = []
    spare_warnings = 0
    for pattern, label in BAD:
        for index, line in enumerate(lines):
            if not pattern.search(line):
                continue
            # Spare flops have their clock tied off until a metal-only change uses them.
            if UNCLOCKED.search(line) and spare_clocks(lines, index):
                spare_warnings += 1
                continue
            misses.append(f"{label}: {line.strip()}")
    macros = re.findall(r"^CHECK macro (\S+) (\S+) (\S+) inside=(\d)", text, re.M)
    if len(macros) != expected_macros:
        misses.append(f"expected {expected_macros} macros, found {len(macros)}")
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
    if spare_warnings:
        print(f"unclocked: only spare flops, in {spare_warnings} modes")
    print(f"placed-design gate: {len(macros)} macros, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the gate's log")
    parser.add_argument("--macros", type=int, default=10, help="macros the level places (9 on cfr1k)")
    args = parser.parse_args()
    sys.exit(main(args.log, args.macros))

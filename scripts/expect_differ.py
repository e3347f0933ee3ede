#!/usr/bin/env python3
"""Judge an equivalence run that must fail: only the named registers may differ."""

import argparse
import json
import re
import sys
from pathlib import Path


def listed(text):
    # Names after the colon of an item or note, with a truncated list flagged as None
    names = text.split(": ", 1)[1] if ": " in text else ""
    if re.search(r"\band \d+ more\b", names):
        return None
    return {name.strip() for name in names.split(",") if name.strip()}


def judge(report, check, registers, unpaired):
    faults = []
    verdict = report.get("verdict")
    if verdict != "FAIL":
        faults.append(f"verdict {verdict}, not FAIL")
    entry = report.get("checks", {}).get(check)
    if entry is None:
        return faults + [f"no check {check} in the report"]
    if entry.get("status") != "fail":
        faults.append(f"check {check} is {entry.get('status')}, not fail")
    items = {item.get("name"): item for item in entry.get("items", [])}
    if "registers" not in items:
        faults.append(f"check {check} has no registers item")
    for name, item in items.items():
        if name == "registers":
            if item.get("status") != "fail":
                faults.append(f"registers item is {item.get('status')}, not fail")
                continue
            found = listed(item.get("text", ""))
            if found is None:
                faults.append(f"registers item lists its registers only in part: {item.get('text')}")
            elif found != set(registers):
                faults.append(f"registers that differ: {', '.join(sorted(found)) or 'none'}; "
                              f"expected {', '.join(sorted(registers))}")
        elif item.get("status") != "pass":
            faults.append(f"item {name} is {item.get('status')}: {item.get('text')}")
    partners = set()
    for note in entry.get("notes", []):
        if "have no partner" in note:
            names = listed(note)
            partners |= names if names is not None else set()
    for name in unpaired:
        if name not in partners:
            faults.append(f"{name} is not among the registers without a partner")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--check", required=True, help="check that must fail (equiv or rtl)")
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose next states must differ")
    parser.add_argument("--unpaired", nargs="*", default=[], help="registers that must have no partner")
    args = parser.parse_args()

    path = Path(args.report)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"MISS {path}: {error}")
        print("DIFFERENCE NOT SHOWN: the report can't be read")
        return 1
    faults = judge(report, args.check, args.registers, args.unpaired)
    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"DIFFERENCE NOT SHOWN: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {path}")
        return 1
    print(f"DIFFERENCE AS EXPECTED in {path}: {args.check} fails on {', '.join(args.registers)} alone"
          + (f", and {', '.join(args.unpaired)} has no partner" if args.unpaired else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

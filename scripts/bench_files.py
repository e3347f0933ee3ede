#!/usr/bin/env python3
"""File list of the top-level testbench for one level, from tb/cfr_tb.f and the level's design file."""

import argparse
import json
import sys
from pathlib import Path


def bench_list(base_lines, design, rtl_root=None, extra=()):
    files = design["files"]
    macros = design.get("macros") or []
    if rtl_root:
        files = [str(Path(rtl_root) / name) if name.startswith("rtl/") else name for name in files]

    out = []
    placed = False
    last_model = None
    for line in base_lines:
        entry = line.strip()
        if entry.startswith("rtl/"):
            # The base list's RTL block gives way to the level's, in the design file's order
            if not placed:
                out.extend(files)
                placed = True
            continue
        out.append(entry)
        if entry.endswith(".v") and "/sg13g2_sram/" in entry and not entry.startswith("-"):
            last_model = len(out) - 1
    if not placed:
        raise ValueError("the base list names no RTL file")
    if last_model is None:
        raise ValueError("the base list names no memory model")

    # Memory models that the level needs and the base list lacks go after the last one listed
    folder = out[last_model].rsplit("/", 1)[0]
    missing = [f"{folder}/{macro}.v" for macro in macros
               if not any(entry.endswith(f"/{macro}.v") for entry in out)]
    out[last_model + 1:last_model + 1] = missing

    out.extend(extra)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--base", default="tb/cfr_tb.f", help="file list of release 1.4's bench")
    parser.add_argument("--rtl-root", help="folder that holds a copy of rtl/ to use in its place")
    parser.add_argument("--extra", action="append", default=[], help="more bench files, after the list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        lines = bench_list(Path(args.base).read_text().splitlines(), design, args.rtl_root, args.extra)
    except (OSError, ValueError, KeyError) as error:
        print(f"bench_files: {error}", file=sys.stderr)
        return 1
    for name in design["files"]:
        if not Path(name).exists():
            print(f"bench_files: {name} of {args.design} does not exist", file=sys.stderr)
            return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

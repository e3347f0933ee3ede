#!/usr/bin/env python3
"""Assertion probes: each breaks one rule of the RTL in a copy and must fail with that rule's message.

A probe file starts with its header lines, then a unified diff against the repository's rtl/:

    Case: +test=late                          plusargs of the top-level testbench, or
    Case: unit tests/unit/output/files_1k.f tb     a unit bench's file list and top
    Expect: polar macro accessed in the cycle after a read

The run stops at the simulator's first error. A probe passes only when the run fails and that
first error carries the expected message.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_files import bench_list  # noqa: E402
from bench_runs import command  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# The simulator's own error lines, and the testbenches' failure lines
SIMULATOR_ERROR = re.compile(r"^(ERROR:|FATAL:|%Error|%Fatal)")
BENCH_FAILURE = re.compile(r"^(BENCH FAIL|ERROR at )")


class ProbeError(Exception):
    pass


def read_probe(path):
    header = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("--- "):
            break
        key, colon, value = line.partition(":")
        if colon and key.strip() in ("Case", "Expect"):
            header[key.strip()] = value.strip()
    for key in ("Case", "Expect"):
        if not header.get(key):
            raise ProbeError(f"{path}: no {key} line")
    return header


def verdict(log_text, returncode, expect):
    """Return (passed, what was seen)."""
    lines = log_text.splitlines()
    first = next((line for line in lines if SIMULATOR_ERROR.match(line)), None)
    if returncode == 0 or "BENCH PASS" in lines:
        return False, "the run passed"
    if first is None:
        bench = next((line for line in lines if BENCH_FAILURE.match(line)), None)
        return False, f"exit {returncode} with no simulator error" + (f" ({bench})" if bench else "")
    seen = first.split(": ", 2)[-1] if first.count(": ") >= 2 else first
    return seen == expect, seen


def prepare(probe, header, folder, design):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(folder),
                             "-i", str(probe.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise ProbeError(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    case = header["Case"].split()
    file_list = folder / "files.f"
    if case[0] == "unit":
        if len(case) != 3:
            raise ProbeError("a unit case names a file list and a top")
        lines = [str(folder / line) if line.startswith("rtl/") else line
                 for line in (ROOT / case[1]).read_text().splitlines()]
        top, plusargs = case[2], ""
    else:
        base = (ROOT / "tb" / "cfr_tb.f").read_text().splitlines()
        lines = bench_list(base, design, rtl_root=str(folder))
        top, plusargs = "cfr_tb", header["Case"]
    file_list.write_text("\n".join(lines) + "\n")
    return file_list, top, plusargs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True, help="simulator command with TOP and LIST, stopping at the first error")
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--out", required=True, help="build folder for the copies and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("probes", nargs="+")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)

    def one(path):
        probe = Path(path)
        folder = out / probe.stem
        try:
            header = read_probe(probe)
            file_list, top, plusargs = prepare(probe, header, folder, design)
            words = command(args.simulate, top, str(file_list), plusargs)
            log = folder / "sim.log"
            with log.open("w") as handle:
                result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
            passed, seen = verdict(log.read_text(errors="replace"), result.returncode, header["Expect"])
            return probe.stem, header, passed, seen
        except subprocess.TimeoutExpired:
            return probe.stem, None, False, f"timed out after {args.timeout:.0f} s"
        except (OSError, ValueError, ProbeError) as error:
            return probe.stem, None, False, f"cannot run: {error}"

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, args.probes))

    failed = 0
    for name, header, passed, seen in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
        if header:
            print(f"      case     {header['Case']}")
            print(f"      expected {header['Expect']}")
        print(f"      seen     {seen}")
        failed += not passed
    print(f"assertion probes: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run testbench cases in the simulator side by side and judge each by its log.

The simulator command is a template in which TOP and LIST stand for the top module and the file
list; each run's plusargs follow it. A run passes when it exits with 0, prints BENCH PASS and no
BENCH FAIL, and its log matches every --require pattern.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    # Plusargs may hold paths (+cases=tests/cases/cfr2l/), and the name is a file name in --out
    name = ",".join(word.lstrip("+") for word in plusargs.split()) or "default"
    return re.sub(r"[/\\]", "_", name)


def command(template, top, file_list, plusargs):
    words = [top if word == "TOP" else file_list if word == "LIST" else word for word in shlex.split(template)]
    if top not in words or file_list not in words:
        raise ValueError(f"the simulator command '{template}' has no TOP or LIST")
    return words + shlex.split(plusargs)


def judge(log_text, returncode, require):
    problems = []
    if returncode != 0:
        problems.append(f"exit {returncode}")
    lines = log_text.splitlines()
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        problems.append(failed[0])
    for pattern in require:
        if not re.search(pattern, log_text, re.MULTILINE):
            problems.append(f"no line matches {pattern}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command with TOP and LIST")
    parser.add_argument("--list", required=True, help="file list")
    parser.add_argument("--top", default="cfr_tb")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--design", help="run every plusargs entry of this design file's bench")
    parser.add_argument("--require", action="append", default=[], help="a pattern that every log must match")
    parser.add_argument("--show", default=r"^(FIGURE|POLAR) ", help="log lines to print")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("runs", nargs="*", help="plusargs of each run, one string a run")
    args = parser.parse_args()

    runs = list(args.runs)
    if args.design:
        runs += json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    if not runs:
        print("bench runs: no run given")
        return 1
    if not Path(args.list).is_file():
        print(f"bench runs: no file list {args.list}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def one(plusargs):
        name = run_name(plusargs)
        log = out / f"{name}.log"
        try:
            words = command(args.simulate, args.top, args.list, plusargs)
            with log.open("w") as handle:
                result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            return name, log, [f"timed out after {args.timeout:.0f} s"]
        except (OSError, ValueError) as error:
            return name, log, [str(error)]
        return name, log, judge(log.read_text(errors="replace"), returncode, args.require)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))

    failed = 0
    show = re.compile(args.show)
    for name, log, problems in results:
        print(f"{'PASS' if not problems else 'FAIL'}  {name}  ({log})")
        if log.exists():
            for line in log.read_text(errors="replace").splitlines():
                if show.search(line):
                    print(f"      {line}")
        for problem in problems:
            print(f"      {problem}")
        failed += bool(problems)
    print(f"bench runs: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

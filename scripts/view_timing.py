#!/usr/bin/env python3
"""Compare a timing view's port figures with the routed block's flat timing."""
import argparse
import sys

FIGURES = ("setup_slack", "hold_slack", "late_arrival", "early_arrival")
SETTINGS = ("bare", "derated")


def read_figures(path):
    """Return {(setting, port, figure): value or None}; raise ValueError on any line it can't read."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
            setting, port, figure, value = fields
            if setting not in SETTINGS or figure not in FIGURES or not port:
                raise ValueError(f"{path}:{number}: unknown setting or figure in {line.strip()!r}")
            key = (setting, port, figure)
            if key in figures:
                raise ValueError(f"{path}:{number}: {setting} {port} {figure} given twice")
            try:
                figures[key] = None if value == "-" else float(value)
            except ValueError:
                raise ValueError(f"{path}:{number}: value {value!r} is not a number") from None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def optimism(figure, view, flat):
    """How much later or tighter the block is than its view says, in ns (negative: pessimistic)."""
    if figure in ("setup_slack", "hold_slack", "early_arrival"):
        return view - flat
    return flat - view


def compare(view, flat, optimistic, pessimistic, derated_optimistic):
    """Return (rows, failures, worst): a row per figure, the failures, and the worst port per setting and figure."""
    rows = []
    failures = []
    worst = {}
    if set(view) != set(flat):
        only = sorted(set(view) ^ set(flat))
        failures.append(f"figures differ between the sides, first {' '.join(only[0])} ({len(only)} in all)")
    for key in sorted(set(view) & set(flat)):
        setting, port, figure = key
        view_value, flat_value = view[key], flat[key]
        if view_value is None and flat_value is None:
            continue
        if view_value is None or flat_value is None:
            side = "flat block" if view_value is None else "view"
            failures.append(f"{setting} {port} {figure}: only the {side} has a path")
            rows.append((setting, port, figure, view_value, flat_value, None, "FAIL"))
            continue
        ahead = optimism(figure, view_value, flat_value)
        if setting == "bare":
            bad = ahead > optimistic + 5e-5 or -ahead > pessimistic + 5e-5
        else:
            bad = ahead > derated_optimistic + 5e-5
        verdict = "FAIL" if bad else "ok"
        if bad:
            failures.append(f"{setting} {port} {figure}: view {view_value:.4f}, flat {flat_value:.4f} ns, "
                            f"{'optimistic' if ahead > 0 else 'pessimistic'} by {abs(ahead) * 1000:.1f} ps")
        rows.append((setting, port, figure, view_value, flat_value, ahead, verdict))
        for side, value in (("optimistic", ahead), ("pessimistic", -ahead)):
            best = worst.get((setting, figure, side))
            if best is None or value > best[1]:
                worst[(setting, figure, side)] = (port, value, view_value, flat_value)
    return rows, failures, worst


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="figures of the view in the harness")
    parser.add_argument("--flat", required=True, action="append",
                        help="figures of the routed block in the harness, one file a setting")
    parser.add_argument("--name", required=True, help="view name for the report")
    parser.add_argument("--table", required=True, help="per-port table to write")
    parser.add_argument("--optimistic", type=float, default=0.010, help="bare tolerance, ns")
    parser.add_argument("--pessimistic", type=float, default=0.050, help="bare tolerance, ns")
    parser.add_argument("--derated-optimistic", type=float, default=0.010,
                        help="tolerance of the derated view's optimism, ns")
    args = parser.parse_args(argv)

    try:
        view = read_figures(args.view)
        flat = {}
        for path in args.flat:
            figures = read_figures(path)
            twice = set(flat) & set(figures)
            if twice:
                raise ValueError(f"{path}: {' '.join(sorted(twice)[0])} given in another file too")
            flat.update(figures)
    except (OSError, ValueError) as error:
        print(f"{args.name}: VIEW TIMING CHECK FAILED: {error}")
        return 1
    rows, failures, worst = compare(view, flat, args.optimistic, args.pessimistic, args.derated_optimistic)

    with open(args.table, "w") as handle:
        handle.write("setting\tport\tfigure\tview\tflat\toptimism\tverdict\n")
        for setting, port, figure, view_value, flat_value, ahead, verdict in rows:
            cells = ["-" if value is None else f"{value:.4f}" for value in (view_value, flat_value, ahead)]
            handle.write("\t".join([setting, port, figure, *cells, verdict]) + "\n")

    compared = sum(1 for row in rows if row[5] is not None)
    print(f"{args.name}: {compared} figures compared, {len(failures)} outside the tolerances "
          f"(bare: optimistic {args.optimistic * 1000:.0f} ps, pessimistic {args.pessimistic * 1000:.0f} ps; "
          f"derated: optimistic {args.derated_optimistic * 1000:.0f} ps)")
    for setting in SETTINGS:
        for figure in FIGURES:
            ahead = worst.get((setting, figure, "optimistic"))
            behind = worst.get((setting, figure, "pessimistic"))
            if ahead is None:
                continue
            print(f"{args.name}: {setting} {figure}: most optimistic {ahead[0]} {ahead[1] * 1000:+.1f} ps "
                  f"(view {ahead[2]:.4f}, flat {ahead[3]:.4f} ns), most pessimistic {behind[0]} "
                  f"{behind[1] * 1000:+.1f} ps (view {behind[2]:.4f}, flat {behind[3]:.4f} ns)")
    for failure in failures:
        print(f"{args.name}: {failure}")
    if failures or compared == 0:
        print(f"{args.name}: VIEW TIMING CHECK FAILED")
        return 1
    print(f"{args.name}: VIEW TIMING CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

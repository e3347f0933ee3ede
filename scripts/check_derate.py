#!/usr/bin/env python3
"""Read back the timing derates that the constraints set at each corner role and mode."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

OCV_EARLY = 0.95
OCV_LATE = 1.05
AGED_LATE_CELL = 1.113
TOLERANCE = 1e-4

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
MODES = ["func", "shift"]

SESSION = """\
read_liberty {liberty}
read_verilog {netlist}
link_design {top}
set sdc_mode {mode}
source {sdc}
write_sdc -no_timestamp {written}
"""


def top_ports(rtl, top):
    text = Path(rtl).read_text()
    header = re.search(rf"module\s+{top}\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {rtl}")
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1)):
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def write_stub(ports, top, path):
    # Ports alone: the derates are global, so no cell of the design is needed.
    lines = [f"module {top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Derates in write_sdc form

def parse_derates(text):
    """Return {(kind, early_late, rise_fall, clock_data): value} and the object-bound entries."""
    table = {}
    bound = []
    for line in text.splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()
        kinds = [w[1:] for w in words if w in ("-cell_delay", "-cell_check", "-net_delay")] or ["cell_delay", "net_delay"]
        ends = [w[1:] for w in words if w in ("-early", "-late")] or ["early", "late"]
        edges = [w[1:] for w in words if w in ("-rise", "-fall")] or ["rise", "fall"]
        paths = [w[1:] for w in words if w in ("-clock", "-data")] or ["clock", "data"]
        numbers = [w for w in words[1:] if re.fullmatch(r"[\d.]+", w)]
        if not numbers:
            continue
        value = float(numbers[0])
        objects = line[line.index(numbers[0]) + len(numbers[0]):].strip()
        for kind in kinds:
            for end in ends:
                for edge in edges:
                    for path in paths:
                        if objects:
                            bound.append(((kind, end, edge, path), value, objects))
                        else:
                            table[(kind, end, edge, path)] = value
    return table, bound


def extremes(table, bound, kind, end):
    values = [table.get((kind, end, edge, path), 1.0) for edge in ("rise", "fall") for path in ("clock", "data")]
    values += [value for key, value, _ in bound if key[0] == kind and key[1] == end]
    return min(values), max(values)


def read_back(args, role, mode, work):
    written = work / f"{role}_{mode}.sdc"
    script = work / f"{role}_{mode}.tcl"
    liberty = Path(args.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" / f"sg13g2_stdcell_{CORNERS[role]}.lib"
    script.write_text(SESSION.format(liberty=liberty, netlist=args.netlist, top=args.top, mode=mode,
                                     sdc=Path(args.sdc).resolve(), written=written))
    env = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_ROLE=role, SIGNOFF_CORNER=CORNERS[role])
    log = work / f"{role}_{mode}.log"
    with open(log, "w") as out:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)],
                                cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not written.exists():
        print(log.read_text()[-2000:])
        sys.exit(f"the timer could not read {args.sdc} at role {role}, mode {mode} (log {log})")
    return parse_derates(written.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "cfr.sdc"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "cfr_top.sv"))
    parser.add_argument("--top", default="cfr_top")
    parser.add_argument("--netlist", help="netlist to link; default a port-only stub from the RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "derate"))
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist:
        args.netlist = str(work / f"{args.top}_ports.v")
        write_stub(top_ports(args.rtl, args.top), args.top, args.netlist)

    misses = []
    rows = []
    for role in CORNERS:
        for mode in MODES:
            table, bound = read_back(args, role, mode, work)
            cell_early = extremes(table, bound, "cell_delay", "early")[1]
            net_early = extremes(table, bound, "net_delay", "early")[1]
            cell_late_low, cell_late_high = extremes(table, bound, "cell_delay", "late")
            net_late = extremes(table, bound, "net_delay", "late")[0]
            rows.append((role, mode, cell_early, cell_late_low, net_early, net_late, len(bound)))

            where = f"{role}/{mode}"
            if cell_early > OCV_EARLY + TOLERANCE:
                misses.append(f"{where}: early cell derate {cell_early:.4f} above {OCV_EARLY}")
            if net_early > OCV_EARLY + TOLERANCE:
                misses.append(f"{where}: early net derate {net_early:.4f} above {OCV_EARLY}")
            if net_late < OCV_LATE - TOLERANCE:
                misses.append(f"{where}: late net derate {net_late:.4f} below {OCV_LATE}")
            if cell_late_low < OCV_LATE - TOLERANCE:
                misses.append(f"{where}: late cell derate {cell_late_low:.4f} below {OCV_LATE}")
            if role == "slow" and cell_late_low < AGED_LATE_CELL - TOLERANCE:
                misses.append(f"{where}: late cell derate {cell_late_low:.4f} below {AGED_LATE_CELL}, no aging")
            # Aging belongs to the slow role only; at the fast role it would hide hold misses.
            if role == "fast" and cell_late_high > OCV_LATE + TOLERANCE:
                misses.append(f"{where}: late cell derate {cell_late_high:.4f} carries aging at the fast role")

    print(f"Derates read back from {args.sdc}")
    print(f"  {'role':<8} {'mode':<6} {'cell early':>10} {'cell late':>10} {'net early':>10} {'net late':>10} {'bound':>6}")
    for role, mode, cell_early, cell_late, net_early, net_late, count in rows:
        print(f"  {role:<8} {mode:<6} {cell_early:>10.4f} {cell_late:>10.4f} {net_early:>10.4f} {net_late:>10.4f} {count:>6}")
    print(f"  bars: early <= {OCV_EARLY}, late >= {OCV_LATE} on cells and nets; "
          f"late cell >= {AGED_LATE_CELL} at slow; late cell {OCV_LATE} at fast")
    for miss in misses:
        print(f"MISS {miss}")
    print("derate check: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

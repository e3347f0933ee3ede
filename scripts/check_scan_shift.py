#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a cfr_top netlist in gate-level simulation."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE = re.compile(r"spare_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
# Cells that may sit on a scan path between two flops: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\d+$"), "D", "Q", False),
]
CLOCK_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), "CLK", "GCLK"),
]
PERIOD_NS = 40.0
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist"]


# Netlist

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"no module {top} in {path}")
        self.ports = []
        self.aliases = {}
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    self.ports.append((declaration.group(1), declaration.group(2) or "", clean(name)))
                continue
            if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                self.aliases[clean(alias.group(1))] = clean(alias.group(2))
                self.connect(("assign", clean(alias.group(1))), "A", clean(alias.group(2)), False)
                self.connect(("assign", clean(alias.group(1))), "X", clean(alias.group(1)), True)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            master, name = instance.group(1), clean(instance.group(2))
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", instance.group(3)):
                net = clean(net)
                if not net or net.startswith("{"):
                    continue
                self.pins[name][pin] = net
                output = pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.endswith("DOUT")
                self.connect(name, pin, net, output)
        for direction, width, name in self.ports:
            for bit in self.bits(width, name):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    def connect(self, inst, pin, net, output):
        if output:
            self.drivers[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))

    @staticmethod
    def bits(width, name):
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
        if not match:
            return [name]
        high, low = int(match.group(1)), int(match.group(2))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def master(self, inst):
        if isinstance(inst, tuple):
            return inst[0]
        return self.masters.get(inst, "")


# Chains by tracing the scan data pins

def pass_cell(master):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverting
    return None


def next_stops(netlist, net, inverted):
    """Scan data pins and scan outputs reached from a net through buffers, inverters and lockup latches."""
    stops = []
    queue = [(net, inverted, 0)]
    seen = set()
    while queue:
        net, inverted, depth = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst == "port":
                if pin.startswith("scan_out["):
                    stops.append(("port", pin, inverted, depth))
                continue
            if isinstance(inst, tuple):
                queue.append((inst[1], inverted, depth))
                continue
            master = netlist.master(inst)
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", inst, inverted, depth))
                continue
            found = pass_cell(master)
            if found and pin == found[0]:
                onward = netlist.pins[inst].get(found[1])
                if onward:
                    queue.append((onward, inverted ^ found[2], depth + 1))
    return stops


def clock_source(netlist, inst):
    net = netlist.pins.get(inst, {}).get("CLK")
    for _ in range(256):
        if net is None:
            return "none"
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven"
        source, pin = driver
        if source == "port":
            return pin
        if isinstance(source, tuple):
            net = netlist.aliases.get(source[1])
            continue
        master = netlist.master(source)
        for pattern, input_pin, output_pin in CLOCK_CELLS:
            if pattern.match(master) and pin == output_pin:
                net = netlist.pins[source].get(input_pin)
                break
        else:
            return master
    return "deep"


def trace_chains(netlist, count):
    chains = []
    used = {}
    for index in range(count):
        chain = {"index": index, "flops": [], "cells": 0, "inverted": False, "fault": None}
        stops = next_stops(netlist, f"scan_in[{index}]", False)
        while True:
            if not stops:
                chain["fault"] = "dead end after " + (chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]")
                break
            if len(stops) > 1:
                chain["fault"] = "fork after " + (chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]") + \
                    ": " + ", ".join(stop[1] for stop in stops[:4])
                break
            kind, name, inverted, depth = stops[0]
            chain["inverted"] = inverted
            chain["cells"] += depth
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["fault"] = f"ends on {name}"
                break
            if name in used:
                chain["fault"] = f"{name} already on chain {used[name]}"
                break
            used[name] = index
            chain["flops"].append(name)
            stops = []
            for output, flips in (("Q", False), ("Q_N", True)):
                net = netlist.pins[name].get(output)
                if net:
                    stops += next_stops(netlist, net, inverted ^ flips)
        chain["clocks"] = sorted({clock_source(netlist, flop) for flop in chain["flops"]})
        chains.append(chain)
    orphans = sorted(name for name, master in netlist.masters.items()
                     if isinstance(name, str) and SCAN_FLOP.match(master) and name not in used)
    spares = [name for name in orphans if SPARE.match(name) and drives_nothing(netlist, name)]
    tied_off = [name for name in orphans if name not in spares and drives_nothing(netlist, name)
                and clock_tied(netlist, name)]
    return chains, [name for name in orphans if name not in spares + tied_off], spares, tied_off


# A spare flop stays off the chains until a metal-only change puts it to use, and the register that
# such a change moves onto a spare is left with its clock tied and its output open.
def drives_nothing(netlist, name):
    output = netlist.pins[name].get("Q")
    return not output or not any(load[0] != name for load in netlist.loads.get(output, []))


def clock_tied(netlist, name):
    driver = netlist.drivers.get(netlist.pins[name].get("CLK", ""))
    return bool(driver) and TIE.match(netlist.master(driver[0]))


# Testbench

def patterns(count):
    # Each chain gets its own lead-in, so a chain fed from another chain's input shows up as a wrong length.
    body = [1] + [0] * 6 + [0, 1] * 6 + [1] * 6 + [0] + [1] * 3 + [0] * 4
    return [[0] * (2 + 3 * index) + body for index in range(count)]


def write_bench(netlist, top, cycles, work):
    connections = []
    declarations = []
    for direction, width, name in netlist.ports:
        declarations.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module cfr_scan_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real HALF = {PERIOD_NS / 2:.1f};",
        "",
        *declarations,
        "  logic [8:0] stimulus [0:CYCLES-1];",
        "  integer trace;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Shift mode: both clocks at the tester period, resets held high",
        "  initial begin",
    ]
    for direction, width, name in netlist.ports:
        if direction != "input":
            continue
        value = {"test_mode": "1'b1", "scan_en": "1'b1", "core_rst_n": "1'b1", "reg_rst_n": "1'b1"}.get(name, "'0")
        lines.append(f"    {name} = {value};")
    lines += [
        f'    $readmemb("{work / "stimulus.mem"}", stimulus);',
        f'    trace = $fopen("{work / "scan_out.txt"}", "w");',
        "    scan_in = stimulus[0];",
        "    for (int cycle = 1; cycle < CYCLES; cycle++) begin",
        "      #(HALF) core_clk = 1'b1;",
        "      reg_clk = 1'b1;",
        "      #(HALF) core_clk = 1'b0;",
        "      reg_clk = 1'b0;",
        '      $fdisplay(trace, "%b", scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(trace);",
        '    $display("SHIFT DONE %0d", CYCLES - 1);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (work / "cfr_scan_tb.sv").write_text("\n".join(lines) + "\n")


def simulator():
    command = os.environ.get("SIMULATE")
    if not command:
        command = subprocess.run(
            ["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "tools/tools.mk",
             "--eval", "print-simulate: ; @echo $(SIMULATE)", "print-simulate"],
            capture_output=True, text=True, check=True).stdout.strip()
    return shlex.split(command)


def simulate(netlist_path, work):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    files = ["+define+FUNCTIONAL",
             str(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [str(sram / f"{macro}.v") for macro in MACROS]
    files += [f"-v {cells / 'sg13g2_udp.v'}", f"-v {cells / 'sg13g2_stdcell.v'}",
              str(Path(netlist_path).resolve()), str(work / "cfr_scan_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = simulator() + ["-f", str(work / "files.f"), "--top", "cfr_scan_tb", "--seed", "1"]
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    text = (work / "sim.log").read_text()
    if result.returncode != 0 or "SHIFT DONE" not in text:
        print(text[-3000:])
        sys.exit(f"the simulation failed (log {work / 'sim.log'})")
    return [line.strip() for line in (work / "scan_out.txt").read_text().splitlines()]


def netlist_from_def(def_path, work):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [flow_home / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [pdk / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in MACROS]
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs) +
                      f"read_def {Path(def_path).resolve()}\nwrite_verilog {netlist}\n")
    with open(work / "write_netlist.log", "w") as log:
        subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", str(script)],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    return netlist


# Judging the shifted data

def judge(chain, sent, received):
    """Delay at which the chain delivers its pattern, and the cycles that then disagree."""
    flip = 1 if chain["inverted"] else 0
    lead = sent.index(1)
    marker = str(1 ^ flip)
    arrival = next((cycle for cycle, bit in enumerate(received, start=1) if bit == marker), None)
    if arrival is None:
        return None, None
    length = arrival - lead
    wrong = 0
    for cycle, bit in enumerate(received, start=1):
        if cycle < length:
            continue
        position = cycle - length
        expected = str((sent[position] if position < len(sent) else 0) ^ flip)
        if bit != expected:
            wrong += 1
    return length, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist with the scan chains stitched")
    source.add_argument("--def", dest="def_path", help="placed or routed DEF; its netlist is written first")
    parser.add_argument("--top", default="cfr_top")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan_shift"))
    args = parser.parse_args()

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = args.netlist or netlist_from_def(args.def_path, work)
    netlist = Netlist(netlist_path, args.top)
    chains, orphans, spares, tied_off = trace_chains(netlist, args.chains)

    # Stimulus: chain i on bit i, zeros after its pattern
    sent = patterns(args.chains)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + max(len(bits) for bits in sent) + 4
    with open(work / "stimulus.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(sent[i][cycle]) if cycle < len(sent[i]) else "0"
                              for i in reversed(range(args.chains))) + "\n")
    write_bench(netlist, args.top, cycles, work)
    trace = simulate(netlist_path, work)

    print(f"Scan shift of {netlist_path}: {args.chains} chains, {cycles - 1} cycles at {PERIOD_NS:g} ns")
    print(f"  {'chain':<6} {'clock':<16} {'traced':>7} {'shifted':>8} {'inverted':>8} {'on path':>8} "
          f"{'wrong bits':>10}  verdict")
    failures = 0
    for chain in chains:
        index = chain["index"]
        received = [line[len(line) - 1 - index] if len(line) > index else "x" for line in trace]
        length, wrong = judge(chain, sent[index], received)
        traced = len(chain["flops"])
        problems = []
        if chain["fault"]:
            problems.append(chain["fault"])
        if length is None:
            problems.append("pattern never came out")
        elif length != traced:
            problems.append(f"shifted length {length}, traced {traced}")
        if wrong:
            problems.append(f"{wrong} bits differ")
        if traced == 0:
            problems.append("no flops")
        verdict = "ok" if not problems else "; ".join(problems)
        failures += bool(problems)
        print(f"  {index:<6} {','.join(chain['clocks']) or '-':<16} {traced:>7} "
              f"{length if length is not None else '-':>8} {'yes' if chain['inverted'] else 'no':>8} "
              f"{chain['cells']:>8} {wrong if wrong is not None else '-':>10}  {verdict}")
    print(f"  scan flops: {sum(len(c['flops']) for c in chains)} on chains, {len(orphans)} on none, "
          f"{len(spares)} unused spares, {len(tied_off)} tied off")
    for name in tied_off[:10]:
        print(f"    tied off, clock tied and output open: {name}")
    for name in orphans[:10]:
        print(f"    not on a chain: {name}")
    if orphans:
        failures += 1
    print(f"Files: {work}")
    print(f"scan shift check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

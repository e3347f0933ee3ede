#!/usr/bin/env python3
"""Write two small stitched netlists with the ports of cfr_top for scripts/check_scan_shift.py.

good.v has nine chains of 3 to 11 flops. Chain 8 runs on reg_clk and the rest
on core_clk, whose flops sit at three depths of the tree, one of them behind a
clock gate, so a chain hands data from an early clock to a late one. The scan
paths also pass a pair of inverters, a hold buffer and an inverted flop output
with an inverter after it. bad.v is the same netlist with two faults: the scan
data pin of the third flop of chain 4 takes a functional net, and the scan
enable of the second flop of chain 6 is tied low. Both hold two tied spare flops off the
chains, and in bad.v one of them drives logic, which makes it a flop missing from its chain.
Both hold a register with its clock tied and its output open, as a metal-only change leaves one,
and bad.v another with its output open that still takes the clock. Run this script again after
changing it or the ports, and never edit the netlists by hand; --check compares
them with what it would write.
"""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
HEADER = "// Written by tests/cases/check_scan_shift/make_cases.py; do not edit.\n"
CHAINS = 9


def ports():
    text = (ROOT / "rtl" / "cfr_top.sv").read_text()
    header = re.search(r"module\s+cfr_top\s*\((.*?)\);", text, re.S).group(1)
    return re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)


def build(bad):
    declared = ports()
    lines = [f"module cfr_top ({', '.join(name for _, _, name in declared)});"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")

    # Clock trees and the scan enable
    lines += [
        "  wire core_trunk, core_leaf, gated, gated_leaf, reg_leaf, scan_enable;",
        "  sg13g2_buf_8 u_core_root (.A(core_clk), .X(core_trunk));",
        "  sg13g2_buf_4 u_core_leaf (.A(core_trunk), .X(core_leaf));",
        "  sg13g2_slgcp_1 u_gate (.CLK(core_trunk), .GATE(frm_valid), .SCE(scan_en), .GCLK(gated));",
        "  sg13g2_buf_2 u_gated_leaf (.A(gated), .X(gated_leaf));",
        "  sg13g2_buf_4 u_reg_leaf (.A(reg_clk), .X(reg_leaf));",
        "  sg13g2_buf_4 u_scan_enable (.A(scan_en), .X(scan_enable));",
    ]
    core_clocks = ["core_clk", "gated_leaf", "core_trunk", "core_leaf"]

    for chain in range(CHAINS):
        length = 3 + chain
        previous = f"scan_in_{chain}"
        lines.append(f"  wire scan_in_{chain}, scan_out_{chain};")
        lines.append(f"  sg13g2_buf_1 u_scan_in_{chain} (.A(scan_in[{chain}]), .X(scan_in_{chain}));")
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            clock = "reg_leaf" if chain == CHAINS - 1 else core_clocks[(chain + position) % len(core_clocks)]
            reset = "reg_rst_n" if chain == CHAINS - 1 else "core_rst_n"
            scan_data = previous
            if bad and chain == 4 and position == 2:
                scan_data = "frm_data[3]"
            enable = "1'b0" if bad and chain == 6 and position == 1 else "scan_enable"
            lines.append(f"  wire {name}_q, {name}_qn;")
            if chain == 7 and position == 3:
                lines.append(f"  sg13g2_sdfrbp_1 {name} (.CLK({clock}), .D(frm_data[{position}]), .RESET_B({reset}), "
                             f".SCD({scan_data}), .SCE({enable}), .Q({name}_q), .Q_N({name}_qn));")
                lines.append(f"  sg13g2_inv_1 {name}_restore (.A({name}_qn), .Y({name}_qn_restored));")
                lines.insert(-2, f"  wire {name}_qn_restored;")
                previous = f"{name}_qn_restored"
                continue
            lines.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D(frm_data[{position}]), .RESET_B({reset}), "
                         f".SCD({scan_data}), .SCE({enable}), .Q({name}_q));")
            previous = f"{name}_q"
            if chain == 2 and position == 1:
                lines.append(f"  wire {name}_n, {name}_p;")
                lines.append(f"  sg13g2_inv_1 {name}_invert (.A({name}_q), .Y({name}_n));")
                lines.append(f"  sg13g2_inv_2 {name}_restore (.A({name}_n), .Y({name}_p));")
                previous = f"{name}_p"
            if chain == 5 and position == 0:
                lines.append(f"  wire {name}_hold;")
                lines.append(f"  sg13g2_dlygate4sd3_1 {name}_delay (.A({name}_q), .X({name}_hold));")
                previous = f"{name}_hold"
        lines.append(f"  sg13g2_buf_1 u_scan_out_{chain} (.A({previous}), .X(scan_out[{chain}]));")

    # Spare flops off the chains, tied; in bad.v one of them drives logic and so counts as off its chain
    lines.append("  wire spare_tie, spare_r0c0_dff1_q, spare_load;")
    lines.append("  sg13g2_tielo spare_tie_cell (.L_LO(spare_tie));")
    for index in range(2):
        output = f".Q(spare_r0c0_dff{index}_q)" if bad and index == 1 else ".Q()"
        lines.append(f"  sg13g2_sdfrbpq_1 spare_r0c0_dff{index} (.CLK(spare_tie), .D(spare_tie), .RESET_B(spare_tie), "
                     f".SCD(spare_tie), .SCE(spare_tie), {output});")
    if bad:
        lines.append("  sg13g2_inv_1 spare_load_inv (.A(spare_r0c0_dff1_q), .Y(spare_load));")

    # A register left behind by a metal-only change: clock tied, output open. In bad.v a second one
    # still takes the clock, so it is a flop missing from its chain.
    lines.append("  sg13g2_sdfrbpq_1 u_moved_q (.CLK(spare_tie), .D(spare_tie), .RESET_B(spare_tie), "
                 ".SCD(spare_tie), .SCE(spare_tie), .Q());")
    if bad:
        lines.append("  sg13g2_sdfrbpq_1 u_idle_q (.CLK(core_leaf), .D(spare_tie), .RESET_B(core_rst_n), "
                     ".SCD(spare_tie), .SCE(spare_tie), .Q());")
    lines.append("endmodule")
    return HEADER + "\n".join(lines) + "\n"


def main():
    files = {HERE / "good.v": build(False), HERE / "bad.v": build(True)}
    if "--check" in sys.argv:
        stale = [path.name for path, text in files.items() if not path.exists() or path.read_text() != text]
        if stale:
            print(f"out of date: {', '.join(stale)}")
            return 1
        return 0
    for path, text in files.items():
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

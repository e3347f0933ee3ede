#!/usr/bin/env python3
"""Write the gate-level stand-ins for cfr_top that tests/test_check_clock_spread.py runs.

Every netlist has the ports of rtl/cfr_top.sv, so the project's constraints read it unchanged, and
holds two clipper lanes behind their own clock gates, a core branch, an SRAM macro and a spare
flip-flop with a tied clock. In good.v every register of a group sees the same stages. In bad.v one
lane 1 register takes its clock through a delay cell. In loose.v one core register has its clock
pin tied low. parasitics/slow_1p08V_125C.spef loads lane 1's leaf net with a long wire. Run this
script again after changing it or the ports, and never edit the outputs by hand; --check compares
them with what it would write.
"""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
NOTE = "Written by tests/cases/check_clock_spread/make_cases.py; do not edit."

LANES = 2
LANE_FLOPS = 8
CORE_FLOPS = 8
REG_FLOPS = 4


def ports():
    text = (ROOT / "rtl" / "cfr_top.sv").read_text()
    header = re.search(r"module\s+cfr_top\s*\((.*?)\);", text, re.S).group(1)
    return re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)


def lane_flop(lane, index):
    return f"u_clipper.lanes[{lane}].u_lane.x_q[{index}]$_DFF_P_"


def escaped(name):
    return f"\\{name} "


def flop(name, clock, data, reset, out):
    return f"  sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B({reset}), .Q({out}));"


def netlist(variant):
    declared = ports()
    lines = [f"// {NOTE}", f"module cfr_top ({', '.join(name for _, _, name in declared)});"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  wire [{CORE_FLOPS - 1}:0] core_q;")
    lines.append(f"  wire [{LANES * LANE_FLOPS - 1}:0] lane_q;")
    lines.append(f"  wire [{REG_FLOPS - 1}:0] reg_q;")
    lines.append("  wire tie_low;")
    lines.append("  sg13g2_tielo u_tie (.L_LO(tie_low));")

    # core_clk trunk and the core branch
    lines.append("  wire core_trunk;")
    lines.append("  sg13g2_buf_8 u_core_root (.A(core_clk), .X(core_trunk));")
    lines.append("  wire core_branch;")
    lines.append("  wire core_leaf;")
    lines.append("  sg13g2_buf_4 u_core_branch (.A(core_trunk), .X(core_branch));")
    lines.append("  sg13g2_buf_4 u_core_leaf (.A(core_branch), .X(core_leaf));")
    for index in range(CORE_FLOPS):
        data = "frm_data[0]" if index == 0 else f"core_q[{index - 1}]"
        clock = "tie_low" if variant == "loose" and index == CORE_FLOPS - 1 else "core_leaf"
        lines.append(flop(f"core_flop_{index}", clock, data, "core_rst_n", f"core_q[{index}]"))
    lines.append(f"  assign frm_ready = core_q[{CORE_FLOPS - 1}];")

    # Lanes, each behind its own clock gate
    for lane in range(LANES):
        gate = escaped(f"u_clipper.lanes[{lane}].u_lane.u_clock_gate.u_cell")
        lines.append(f"  wire lane_branch_{lane};")
        lines.append(f"  wire lane_gated_{lane};")
        lines.append(f"  wire lane_leaf_{lane};")
        lines.append(f"  sg13g2_buf_4 u_lane_branch_{lane} (.A(core_trunk), .X(lane_branch_{lane}));")
        lines.append(f"  sg13g2_slgcp_1 {gate}(.CLK(lane_branch_{lane}), .GATE(sym_strobe), .SCE(scan_en), "
                     f".GCLK(lane_gated_{lane}));")
        lines.append(f"  sg13g2_buf_4 u_lane_leaf_{lane} (.A(lane_gated_{lane}), .X(lane_leaf_{lane}));")
        for index in range(LANE_FLOPS):
            bit = lane * LANE_FLOPS + index
            data = "frm_data[1]" if bit == 0 else f"lane_q[{bit - 1}]"
            clock = f"lane_leaf_{lane}"
            if variant == "bad" and lane == 1 and index == LANE_FLOPS - 1:
                lines.append("  wire lane_late;")
                lines.append(f"  sg13g2_dlygate4sd3_1 u_lane_late (.A(lane_leaf_{lane}), .X(lane_late));")
                clock = "lane_late"
            lines.append(flop(escaped(lane_flop(lane, index)), clock, data, "core_rst_n", f"lane_q[{bit}]"))
    lines.append(f"  assign mod_valid = lane_q[{LANES * LANE_FLOPS - 1}];")

    # SRAM straight on the clock port, which no register group may count
    lines.append(f"  RM_IHPSG13_1P_512x32_c2_bm_bist {escaped('u_bank0.u_macro')}(.A_CLK(core_clk));")

    # Spare flip-flop with a tied clock
    lines.append("  sg13g2_sdfrbpq_1 spare_r0c0_dff0 (.CLK(tie_low), .D(tie_low), .RESET_B(tie_low), "
                 ".SCD(tie_low), .SCE(tie_low));")

    # reg_clk registers
    lines.append("  wire reg_leaf;")
    lines.append("  sg13g2_buf_4 u_reg_leaf (.A(reg_clk), .X(reg_leaf));")
    for index in range(REG_FLOPS):
        data = "reg_we" if index == 0 else f"reg_q[{index - 1}]"
        lines.append(flop(f"reg_flop_{index}", "reg_leaf", data, "reg_rst_n", f"reg_q[{index}]"))
    lines.append(f"  assign reg_ack = reg_q[{REG_FLOPS - 1}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name)


def parasitics():
    # 2 mm of wire on lane 1's leaf net, as a pi of 1.2 kOhm and 0.4 pF
    net = "lane_leaf_1"
    loads = [f"{spef_name(lane_flop(1, index))}:CLK" for index in range(LANE_FLOPS)]
    lines = [
        '*SPEF "IEEE 1481-1998"',
        '*DESIGN "cfr_top"',
        '*DATE ""',
        '*VENDOR ""',
        f'*PROGRAM "{NOTE}"',
        '*VERSION ""',
        '*DESIGN_FLOW ""',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        f"*D_NET {net} 0.4",
        "*CONN",
        "*I u_lane_leaf_1:X O",
    ]
    lines += [f"*I {load} I" for load in loads]
    lines += ["*CAP", "1 u_lane_leaf_1:X 0.2", f"2 {net}:1 0.2", "*RES", f"1 u_lane_leaf_1:X {net}:1 1200"]
    lines += [f"{index + 2} {net}:1 {load} 1" for index, load in enumerate(loads)]
    lines += ["*END", ""]
    return "\n".join(lines)


def main():
    files = {HERE / f"{variant}.v": netlist(variant) for variant in ("good", "bad", "loose")}
    files[HERE / "parasitics" / "slow_1p08V_125C.spef"] = parasitics()
    if "--check" in sys.argv:
        stale = [str(path.relative_to(HERE)) for path, text in files.items()
                 if not path.exists() or path.read_text() != text]
        if stale:
            print(f"out of date: {', '.join(stale)}")
            return 1
        return 0
    for path, text in files.items():
        path.parent.mkdir(exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

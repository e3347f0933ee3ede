#!/usr/bin/env python3
"""Write two gate-level stand-ins for cfr_top for scripts/check_clock_slew.tcl.

Both have the ports of rtl/cfr_top.sv, so the project's constraints read them
unchanged. In good.v a buf_8 drives six buf_4 of eight registers each. In
bad.v one buf_1 drives all 48 register clock pins, and reg_clk reaches its
registers through a clock gate and a single buf_1 with 24 loads. Run this
script again after changing it or the ports, and never edit the netlists by
hand; --check compares them with what it would write.
"""

import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
HEADER = "// Written by tests/cases/check_clock_slew/make_cases.py; do not edit.\n"

CORE_FLOPS = 48
BRANCH = 8
REG_FLOPS = 24


def ports():
    text = (ROOT / "rtl" / "cfr_top.sv").read_text()
    header = re.search(r"module\s+cfr_top\s*\((.*?)\);", text, re.S).group(1)
    return re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)


def flop(name, clock, data, reset, out):
    return f"  sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B({reset}), .Q({out}));"


def build(bad):
    declared = ports()
    lines = [f"module cfr_top ({', '.join(name for _, _, name in declared)});"]
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  wire [{CORE_FLOPS - 1}:0] core_q;")
    lines.append(f"  wire [{REG_FLOPS - 1}:0] reg_q;")

    # core_clk tree
    if bad:
        lines.append("  wire core_leaf;")
        lines.append("  sg13g2_buf_1 u_core_root (.A(core_clk), .X(core_leaf));")
        leaves = ["core_leaf"] * CORE_FLOPS
    else:
        branches = CORE_FLOPS // BRANCH
        lines.append("  wire core_trunk;")
        lines.append(f"  wire [{branches - 1}:0] core_leaf;")
        lines.append("  sg13g2_buf_8 u_core_root (.A(core_clk), .X(core_trunk));")
        for index in range(branches):
            lines.append(f"  sg13g2_buf_4 u_core_branch_{index} (.A(core_trunk), .X(core_leaf[{index}]));")
        leaves = [f"core_leaf[{index // BRANCH}]" for index in range(CORE_FLOPS)]
    for index, leaf in enumerate(leaves):
        data = f"frm_data[{index % 32}]" if index == 0 else f"core_q[{index - 1}]"
        lines.append(flop(f"core_flop_{index}", leaf, data, "core_rst_n", f"core_q[{index}]"))
    lines.append(f"  assign frm_ready = core_q[{CORE_FLOPS - 1}];")

    # reg_clk through a clock gate
    lines.append("  wire reg_gated;")
    lines.append("  sg13g2_slgcp_1 u_reg_gate (.CLK(reg_clk), .GATE(reg_req), .SCE(scan_en), .GCLK(reg_gated));")
    lines.append("  wire reg_leaf;")
    lines.append(f"  sg13g2_buf_{1 if bad else 4} u_reg_leaf (.A(reg_gated), .X(reg_leaf));")
    leaf = "reg_leaf"
    for index in range(REG_FLOPS):
        data = "reg_we" if index == 0 else f"reg_q[{index - 1}]"
        lines.append(flop(f"reg_flop_{index}", leaf, data, "reg_rst_n", f"reg_q[{index}]"))
    lines.append(f"  assign reg_ack = reg_q[{REG_FLOPS - 1}];")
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

#!/usr/bin/env python3
"""Write a small floorplan that breaks each rule of scripts/check_floorplan.py once.

bad.def and bad_config.mk in this folder are written by this script; run it
again after changing it, never edit them by hand.
"""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
DBU = 1000
HEADER = "# Written by tests/cases/floorplan/make_bad_case.py; do not edit.\n"

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
POLAR = "RM_IHPSG13_1P_512x64_c2_bm_bist"
POLAR_WIDE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_512x32_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"


def um(value):
    return int(round(value * DBU))


def build_def(polar_single=False):
    die_w, die_h = 2000.0, 1600.0
    core = (10.08, 11.34, 1990.08, 1588.86)

    # Macros where the plan puts them, but one bank turned
    macros = [
        ("u_bank0.u_macro", BANK, 10.08, 1369.08, "N"),
        ("u_twiddle0.u_macro", TABLE, 725.76, 1369.08, "N"),
        ("u_bank1.u_macro", BANK, 1172.64, 1369.08, "E"),
        ("u_bank2.u_macro", BANK, 10.08, 11.34, "FS"),
        ("u_twiddle1.u_macro", TABLE, 725.76, 41.58, "FS"),
        ("u_bank3.u_macro", BANK, 1172.64, 11.34, "FS"),
        ("u_tone.u_macro", TABLE, 10.08, 528.66, "FS"),
        ("u_twiddle2.u_macro", TABLE, 10.08, 880.74, "N"),
        ("u_polar0.u_macro", POLAR, 1205.28, 528.66, "FS"),
        ("u_polar1.u_macro", POLAR, 1205.28, 880.74, "N"),
    ]
    # cfr1k: the single polar macro not mirrored, its pin edge off the channel, a soft blockage over
    # the channel and a modulator pin outside it
    blockages = []
    if polar_single:
        macros = macros[:-2] + [("u_polar.u_macro", POLAR_WIDE, 1205.28, 528.66, "N")]
        blockages = ["- PLACEMENT + SOFT RECT ( 1205280 725000 ) ( 1990080 820000 ) ;"]
    # One chain through both clock domains, ending on a synchronizer's first stage,
    # and a stray cell in the keep-out
    cells = [
        ("u_engine.a_q$_DFF_P_", FLOP, 900.0, 800.0),
        ("u_reg_port.b_q$_DFF_P_", FLOP, 1500.0, 300.0),
        ("u_req_sync.stage1$_DFF_PP0_", FLOP, 1400.0, 700.0),
        ("u_stray", "sg13g2_inv_1", 1900.0, 1500.0),
        ("spare_r0c0_dff0", FLOP, 800.0, 700.0),
        ("spare_r0c0_dff1", FLOP, 810.0, 700.0),
        ("u_spare_load", "sg13g2_inv_1", 820.0, 700.0),
    ]
    pins = [
        ("core_clk", "INPUT", "Metal3", 0.0, 800.0, "E"),
        ("reg_clk", "INPUT", "Metal2", 1950.0, 0.0, "N"),
        ("mod_valid", "OUTPUT", "Metal2", die_w, 300.0, "W") if polar_single
        else ("mod_valid", "OUTPUT", "Metal2", 600.0, die_h, "S"),
        ("scan_in[0]", "INPUT", "Metal2", 1960.0, 0.0, "N"),
        ("scan_out[0]", "OUTPUT", "Metal2", 1970.0, 0.0, "N"),
    ]
    nets = [
        ("core_clk", [("PIN", "core_clk"), ("u_engine.a_q$_DFF_P_", "CLK"), ("u_req_sync.stage1$_DFF_PP0_", "CLK")], None),
        ("reg_clk", [("PIN", "reg_clk"), ("u_reg_port.b_q$_DFF_P_", "CLK")], None),
        ("scan_in[0]", [("PIN", "scan_in[0]"), ("u_engine.a_q$_DFF_P_", "SCD")], None),
        ("chain_a", [("u_engine.a_q$_DFF_P_", "Q"), ("u_reg_port.b_q$_DFF_P_", "SCD")],
         "TopMetal1 ( 900000 800000 ) ( 1500000 * )"),
        ("chain_b", [("u_reg_port.b_q$_DFF_P_", "Q"), ("u_req_sync.stage1$_DFF_PP0_", "SCD")], None),
        ("scan_out[0]", [("u_req_sync.stage1$_DFF_PP0_", "Q"), ("PIN", "scan_out[0]")], None),
        # An unused spare flop may stay off the chains, one that drives logic may not
        ("spare_used", [("spare_r0c0_dff1", "Q"), ("u_spare_load", "A")], None),
    ]

    def esc(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = [HEADER.rstrip("\n"), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN cfr_top ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {um(die_w)} {um(die_h)} ) ;"]
    rows = int(round((core[3] - core[1]) / 3.78))
    sites = int(round((core[2] - core[0]) / 0.48))
    for index in (0, rows - 1):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} CoreSite {um(core[0])} {um(core[1] + index * 3.78)} {orient} "
                     f"DO {sites} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(macros) + len(cells)} ;")
    for name, master, x, y, orient in macros:
        lines.append(f"    - {name} {master} + FIXED ( {um(x)} {um(y)} ) {orient} ;")
    for name, master, x, y in cells:
        lines.append(f"    - {esc(name)} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y, orient in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -100 0 ) ( 100 500 ) + PLACED ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        lines += [f"    {blockage}" for blockage in blockages]
        lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    lines.append(f"      + ROUTED Metal5 1600 + SHAPE STRIPE ( {um(core[0])} 1550000 ) ( {um(core[2])} 1550000 ) ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, terms, route in nets:
        text = " ".join(f"( {'PIN' if comp == 'PIN' else esc(comp)} {pin} )" for comp, pin in terms)
        tail = f" + ROUTED {route}" if route else ""
        lines.append(f"    - {name} {text} + USE SIGNAL{tail} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def build_config():
    return HEADER + "export MAX_ROUTING_LAYER = TopMetal1\n"


def main():
    outputs = {HERE / "bad.def": build_def(), HERE / "bad_cfr1k.def": build_def(polar_single=True),
               HERE / "bad_config.mk": build_config()}
    if "--check" in sys.argv[1:]:
        stale = [p.name for p, text in outputs.items() if not p.exists() or p.read_text() != text]
        if stale:
            print("out of date: " + ", ".join(stale))
            return 1
        return 0
    for path, text in outputs.items():
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

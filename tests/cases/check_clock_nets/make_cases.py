#!/usr/bin/env python3
"""Write two small routed clock trees for scripts/check_clock_nets.py.

good.def keeps every trunk wire on Metal4 and Metal5 at double width with
short pin stubs. Beside it run a Metal5 signal wire at exactly double spacing
(0.42 um edge to edge) from the trunk's Metal5 wire, a Metal4 signal wire at
single spacing (0.21 um) below the trunk's Metal4 jog to the A pin of
clkbuf_left, which lies wholly within 3 um of that pin and so may be closer,
and a Metal4 VDD stripe 0.5 um from the Metal4 trunk wire down to the clock
gate. bad.def is the same tree with seven faults: a clock port run on Metal3,
a Metal5 piece tapered to the default width, a Metal2 jog away from any pin,
reg_clk routed on Metal2, a rule with single spacing on Metal4, the Metal5
signal wire moved to single spacing (0.21 um) beside the long Metal5 trunk
wire, and the VDD stripe moved to 0.3 um from the Metal4 trunk wire. Run this
script again after changing it, and never edit the DEF files by hand; --check
compares them with what it would write.
"""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "# Written by tests/cases/check_clock_nets/make_cases.py; do not edit.\n"

CELLS = [
    ("clkbuf_root", "sg13g2_buf_8", 20000, 49140),
    ("clkbuf_left", "sg13g2_buf_4", 60000, 49140),
    ("clkbuf_right", "sg13g2_buf_4", 140000, 49140),
    ("u_gate", "sg13g2_slgcp_1", 100000, 30240),
    ("flop_a", "sg13g2_dfrbpq_1", 50000, 60480),
    ("flop_b", "sg13g2_dfrbpq_1", 70000, 60480),
    ("flop_c", "sg13g2_dfrbpq_1", 100000, 18900),
    ("flop_d", "sg13g2_dfrbpq_1", 150000, 60480),
    ("reg_buf", "sg13g2_buf_4", 160000, 15120),
    ("flop_r", "sg13g2_dfrbpq_1", 170000, 15120),
]


def stack(x, y, top):
    """Vias from Metal1 up to the given metal at one point, as the router writes them."""
    lines = []
    for level in range(1, top):
        lines.append(f"      NEW Metal{level} ( {x} {y} ) Via{level}_XY")
    return lines


def nets(bad):
    rule = "clock_wide"
    text = []

    # Clock port to the root buffer
    text.append(f"    - core_clk ( PIN core_clk ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE {rule}")
    if bad:
        text.append("      + ROUTED Metal3 ( 360 50000 ) ( 21000 * )")
        text += stack(21000, 50000, 3)
    else:
        text.append("      + ROUTED Metal3 ( 360 50000 ) ( 1000 * )")
        text.append("      NEW Metal3 ( 1000 50000 ) Via3_XY")
        text.append("      NEW Metal4 ( 1000 50000 ) ( * 51000 )")
        text.append("      NEW Metal4 ( 1000 51000 ) Via4_XY")
        text.append("      NEW Metal5 ( 1000 51000 ) ( 21000 * )")
        text.append("      NEW Metal4 ( 21000 51000 ) Via4_XY")
        text += stack(21000, 51000, 4)
    text[-1] += " ;"

    # Trunk from the root to two buffers and the clock gate
    text.append(f"    - clk_trunk ( clkbuf_root X ) ( clkbuf_left A ) ( clkbuf_right A ) ( u_gate CLK )"
                f" + USE CLOCK + NONDEFAULTRULE {rule}")
    text.append("      + ROUTED Metal2 ( 25000 50500 ) ( * 51500 )")
    text.append("      NEW Metal1 ( 25000 50500 ) Via1_XY")
    text += stack(25000, 51500, 4)[1:]
    text.append("      NEW Metal4 ( 25000 51500 ) ( * 56000 )")
    text.append("      NEW Metal4 ( 25000 56000 ) Via4_XY")
    taper = " TAPER" if bad else ""
    text.append("      NEW Metal5 ( 25000 56000 ) ( 80000 * )")
    text.append(f"      NEW Metal5{taper} ( 80000 56000 ) ( 141000 * )")
    for x, y in ((61000, 50500), (141000, 50500), (101000, 32000)):
        text.append(f"      NEW Metal4 ( {x} 56000 ) Via4_XY")
        text.append(f"      NEW Metal4 ( {x} 56000 ) ( * {y} )")
        if x == 61000:
            # Pin access: a jog on Metal4 to the stack at the A pin of clkbuf_left
            text.append("      NEW Metal4 ( 61000 50500 ) ( 62900 * )")
            x = 62900
        text += stack(x, y, 4)
    text.append("      NEW Metal4 ( 101000 32000 ) RECT ( -200 -300 200 0 )")
    if bad:
        text.append("      NEW Metal2 ( 80000 56000 ) ( 90000 * )")
    text[-1] += " ;"

    # Leaf nets, which the rule leaves alone
    text.append("    - clk_left ( clkbuf_left X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK")
    text.append("      + ROUTED Metal2 ( 62500 50500 ) ( * 61000 )")
    text.append("      NEW Metal2 ( 51000 61000 ) ( 71000 * ) ;")
    text.append("    - clk_right ( clkbuf_right X ) ( flop_d CLK ) + USE CLOCK")
    text.append("      + ROUTED Metal2 ( 142500 50500 ) ( * 61000 ) ( 151000 * ) ;")
    text.append("    - gclk ( u_gate GCLK ) ( flop_c CLK ) + USE CLOCK")
    text.append("      + ROUTED Metal2 ( 107000 31000 ) ( * 20000 ) ( 101000 * ) ;")

    # reg_clk: one buffer, then the leaf
    if bad:
        text.append("    - reg_clk ( PIN reg_clk ) ( reg_buf A ) + USE CLOCK")
        text.append("      + ROUTED Metal2 ( 165000 360 ) ( * 16000 )")
        text.append("      NEW Metal2 ( 165000 16000 ) ( 161000 * ) ;")
    else:
        text.append(f"    - reg_clk ( PIN reg_clk ) ( reg_buf A ) + USE CLOCK + NONDEFAULTRULE {rule}")
        text.append("      + ROUTED Metal2 ( 165000 360 ) ( * 1000 )")
        text.append("      NEW Metal2 ( 165000 1000 ) Via2_XY")
        text.append("      NEW Metal3 ( 165000 1000 ) Via3_XY")
        text.append("      NEW Metal4 ( 165000 1000 ) ( * 16000 )")
        text += stack(165000, 16000, 4)
        text[-1] += " ;"
    text.append("    - reg_leaf ( reg_buf X ) ( flop_r CLK ) + USE CLOCK")
    text.append("      + ROUTED Metal2 ( 163000 16000 ) ( 171000 * ) ;")

    # A data net
    text.append("    - din ( PIN din ) ( flop_a D ) + USE SIGNAL")
    text.append("      + ROUTED Metal2 ( 360 70000 ) ( 51000 * ) ( * 61500 ) ;")

    # Signal wires beside the trunk: Metal5 at double spacing above the trunk wire (single in bad.def),
    # Metal4 at single spacing below the pin access jog
    y = 56510 if bad else 56720
    text.append("    - sig_m5 + USE SIGNAL")
    text.append(f"      + ROUTED Metal5 ( 40000 {y} ) ( 60000 * ) ;")
    text.append("    - sig_m4 + USE SIGNAL")
    text.append("      + ROUTED Metal4 ( 61900 48000 ) ( * 49990 ) ;")
    return text


def special(bad):
    # A VDD stripe on Metal4 beside the trunk wire down to the clock gate, 0.5 um away (0.3 um in bad.def)
    x = 102300 if bad else 102500
    return [
        "SPECIALNETS 1 ;",
        "    - VDD ( * VDD ) + USE POWER",
        f"      + ROUTED Metal4 1600 + SHAPE STRIPE ( {x} 40000 ) ( {x} 50000 )",
        f"      NEW Metal4 0 + SHAPE STRIPE ( {x} 45000 ) Via4_XY ;",
        "END SPECIALNETS",
    ]


def build(bad):
    spacing = 300 if bad else 420
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN clock_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 200000 100000 ) ;",
        "NONDEFAULTRULES 1 ;",
        "    - clock_wide",
        "      + LAYER Metal2 WIDTH 200 SPACING 210",
        "      + LAYER Metal3 WIDTH 200 SPACING 210",
        f"      + LAYER Metal4 WIDTH 400 SPACING {spacing}",
        "      + LAYER Metal5 WIDTH 400 SPACING 420",
        "    ;",
        "END NONDEFAULTRULES",
        f"COMPONENTS {len(CELLS)} ;",
    ]
    for name, master, x, y in CELLS:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += [
        "END COMPONENTS",
        "PINS 3 ;",
        "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 50000 ) N ;",
        "    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 165000 360 ) N ;",
        "    - din + NET din + DIRECTION INPUT + USE SIGNAL",
        "      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 360 70000 ) N ;",
        "END PINS",
    ]
    lines += special(bad)
    body = nets(bad)
    count = sum(1 for line in body if line.startswith("    - "))
    lines.append(f"NETS {count} ;")
    lines += body
    lines += ["END NETS", "END DESIGN"]
    return HEADER + "\n".join(lines) + "\n"


def main():
    files = {HERE / "good.def": build(False), HERE / "bad.def": build(True)}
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

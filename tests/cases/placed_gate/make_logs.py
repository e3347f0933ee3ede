#!/usr/bin/env python3
"""Writes the hand-made logs that the placed-design gate must reject (generated; rerun to refresh)."""
from pathlib import Path

HERE = Path(__file__).resolve().parent
MACROS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_polar0", "u_polar1", "u_tone",
          "u_twiddle0", "u_twiddle1", "u_twiddle2"]


def clean_log(turned=None, missing_mode=None, extra=""):
    lines = []
    for mode in ("func", "shift"):
        if mode != missing_mode:
            lines.append(f"CHECK mode {mode}")
    for name in MACROS:
        orient = "R90" if name == turned else "R0"
        lines.append(f"CHECK macro {name}.u_macro FIRM {orient} inside=1")
    lines.append(extra)
    lines.append("CHECK done")
    return "\n".join(lines) + "\n"


CASES = {
    "good.txt": clean_log(),
    "unmatched.txt": clean_log(extra="[WARNING STA-0366] port 'frm_dta' not found."),
    "unconstrained.txt": clean_log(extra="Warning: There are 12 unconstrained endpoints."),
    "turned_macro.txt": clean_log(turned="u_tone"),
    "open_supply.txt": clean_log(extra="[ERROR PSM-0069] Check connectivity failed on VDD."),
    "missing_mode.txt": clean_log(missing_mode="shift"),
    "spare_clocks.txt": clean_log(extra="Warning: There are 2 unclocked register/latch pins.\n"
                                        "  spare_r0c0_dff0/CLK\n  spare_r0c0_dff1/CLK"),
    "unclocked.txt": clean_log(extra="Warning: There are 2 unclocked register/latch pins.\n"
                                     "  spare_r0c0_dff0/CLK\n  u_sequencer.strobe_q/CLK"),
}

for name, text in CASES.items():
    (HERE / name).write_text(text)

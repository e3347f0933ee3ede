"""The area report counts a hand-made design through three stages and refuses inputs it cannot account for."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "area_report"
REPORT = ROOT / "scripts" / "area_report.py"


def run(*args):
    result = subprocess.run([sys.executable, str(REPORT), "--lef", str(CASE / "cells.lef"), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def tables(text):
    found = {}
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table:: "):
            rows = found[line[len(".. list-table:: "):]] = []
        elif line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -"):
            rows[-1].append(line[6:].strip())
    return {caption: {row[0]: row[1:] for row in rows[1:]} for caption, rows in found.items()}


def test_good_design_passes():
    result = run("--netlist", CASE / "synth.v", "--floorplan", CASE / "floorplan.def", "--final", CASE / "final.def")
    assert result.returncode == 0
    found = tables(result.stdout)

    cells = found["Cells by kind"]
    assert cells["total, fillers and macros aside"] == ["11", "15", "21"]
    assert cells["plain flip-flops"] == ["4", "1", "1"]
    assert cells["scan flip-flops"] == ["0", "3", "3"]
    assert cells["tie cells"] == ["2", "5", "4"]
    assert cells["hold buffers"] == ["0", "0", "2"]
    assert cells["hold delay cells"] == ["0", "0", "1"]
    assert cells["other"] == ["0", "0", "1"]
    assert cells["fillers"] == ["0", "0", "2"]
    assert cells["macros"] == ["1", "1", "1"]
    assert found["Area by kind (um2)"]["macros"] == ["1,200", "1,200", "1,200"]

    step = found["From floorplan to final"]
    assert step["tie cells"] == ["0", "1", "-1", "-7"]
    assert step["total, fillers and macros aside"] == ["", "", "+6", "+49"]

    histogram = found["Tie cells by the number of pins each serves"]
    assert histogram["1"] == ["0", "5", "3"]
    assert histogram["2"] == ["1", "0", "1"]
    assert histogram["3 to 4"] == ["1", "0", "0"]
    assert histogram["tied pins"] == ["5", "5", "5"]
    tied = found["Tied pins by load"]
    assert tied["flip-flop reset (RESET_B)"] == ["3", "3", "3"]
    assert tied["SRAM DIN"] == ["1", "1", "1"]
    assert tied["SRAM BIST_EN"] == ["1", "1", "1"]

    units = found["Registers by unit"]
    assert units["``u_bank0``"] == ["2", "2", "2", "98", "127"]
    assert units["``u_engine``"] == ["2", "2", "1", "98", "112"]

    hold = found["Hold cells by what they drive, final"]
    assert hold["SRAM DIN"] == ["1", "2", "24"]
    assert hold["scan input (SCD)"] == ["1", "1", "7"]
    assert hold["another hold cell"] == ["1", "0", "0"]

    assert found["Cells that match no rule, counted as other"]["final"] == ["``mystery_7``", "sg13g2_inv_1"]


def test_unknown_master_fails():
    result = run("--final", CASE / "bad_master.def")
    assert result.returncode == 1
    assert "no size in the LEF files for sg13g2_nand3_1 (such as instance _14_)" in result.stderr


def test_component_count_mismatch_fails():
    result = run("--final", CASE / "bad_count.def")
    assert result.returncode == 1
    assert "the kinds add up to 2 cells, but 3 components less 0 fillers and 0 macros are 3" in result.stderr


def test_unfinished_section_fails():
    result = run("--final", CASE / "bad_section.def")
    assert result.returncode == 1
    assert "the NETS section has no END NETS" in result.stderr


def test_missing_file_fails():
    result = run("--netlist", CASE / "synth.v", "--placed", CASE / "missing.def")
    assert result.returncode == 1
    assert "cannot read" in result.stderr and "missing.def" in result.stderr
    assert result.stdout == ""


def test_gate_named_by_synthesis_counts():
    # Synthesis names the clock gates it adds with a dollar sign; each is a cell of the netlist.
    result = run("--netlist", CASE / "synth_gates.v")
    assert result.returncode == 0
    cells = tables(result.stdout)["Cells by kind"]
    assert cells["clock gates"] == ["2"]

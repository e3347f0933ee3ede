"""The change-list check passes a list that moves a NAND2 and a flop onto spares, and one that makes a spare flop a
new register under its RTL name, and fails each broken list."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_change_list"
LAYOUT = ROOT / "tests" / "cases" / "spare_list"
CHECK = ROOT / "scripts" / "check_change_list.py"

# Bad list: the faults it must give, in order
BAD = {
    "unknown_keyword": ["line 2: unknown keyword move (a metal-only ECO never adds, removes or moves a cell)",
                        "line 3: unknown keyword conect"],
    "field_count": ["line 1: connect has 2 fields, 3 expected", "line 2: spare has 0 fields, 1 expected",
                    "line 3: disconnect has 3 fields, 2 expected", "line 4: rename has 1 fields, 2 expected"],
    "tie_level": ["line 1: tie level medium is neither low nor high"],
    "not_spare": ["line 1: u_inv_0 is not a spare (not in the spare list)",
                  "line 2: spare_r2c2_inv_0 is not a spare (not in the spare list)"],
    "claimed_twice": ["line 6: spare spare_r0c1_buf_0 claimed twice (first on line 1)"],
    "used_spare": ["line 2: spare spare_r0c0_nand2_0 is already used: input A on net in_a, not a tie net",
                   "line 2: spare spare_r0c0_nand2_0 is already used: input B on net q0, not a tie net",
                   "line 2: spare spare_r0c0_nand2_0 is already used: output Y on net n_nand"],
    "unclaimed": ["line 1: spare_r0c1_nand2_0 is a spare that the list does not claim"],
    "no_instance": ["line 1: no instance u_missing"],
    "no_pin": ["line 1: no signal pin C on u_nand_0 (sg13g2_nand2_1)",
               "line 2: no signal pin VDD on u_inv_0 (sg13g2_inv_1)"],
    "no_net": ["line 1: no net eco_missing in the layout or the list"],
    "net_exists": ["line 1: net q0 already exists", "line 2: net u_core.q[1] already exists"],
    "disconnect_input": ["line 1: disconnect of input pin u_inv_0/A (tie it instead)"],
    "disconnect_spare": ["line 1: spare spare_r0c1_buf_0 output X drives nothing",
                         "line 2: disconnect of spare pin spare_r0c1_buf_0/X"],
    "tie_output": ["line 1: tie of output pin u_inv_0/Y"],
    "spare_driver": ["line 5: spare output spare_r0c0_nand2_0/Y joins net n_nand, which keeps driver u_nand_0/Y"],
    "same_pin": ["line 2: u_inv_0/A changed twice (first on line 1)"],
    "no_driver": ["line 1: net n_nand has no driver"],
    "two_drivers": ["line 1: net flag has no driver", "line 1: net q0 has 2 drivers: u_ff_0/Q, u_inv_0/Y"],
    "no_load": ["line 1: net in_a has no load"],
    "unused_net": ["line 1: net eco_spare is made but never used"],
    "idle_spare": ["line 1: spare spare_r0c1_nand2_0 output Y drives nothing"],
    "flop_clock": ["line 17: flop spare spare_r0c0_dff_0 has CLK on core_clk, which drives no other flop's CLK "
                   "(not a leaf net of the clock tree)"],
    "empty": [f"{CASE / 'empty.txt'}: no statements"],
    "rename_unclaimed": ["line 2: rename of spare_r0c0_dff_0, which no spare statement claims"],
    "rename_twice": ["line 15: spare spare_r0c1_dff_0 renamed twice (first on line 2)"],
    "rename_instance": ["line 2: new name u_ff_0 is already an instance of the layout"],
    "rename_taken": ["line 15: new name u_core.alarm_q[0]$_DFF_PN0_ is already given to spare_r0c1_dff_0 on line 2"],
    "rename_spare_name": ["line 2: new name spare_r0c1_alarm_0 begins with spare_, so the cell would still read as a "
                          "free spare"],
    "rename_pin": ["line 10: u_core.alarm_q[0]$_DFF_PN0_ is the new name of spare spare_r0c1_dff_0 (line 2); pin "
                   "statements use the spare's name, since the rename comes last"],
    "fanout": ["line 2: spare spare_r0c0_nand2_0 output Y drives nothing",
               "line 3: spare spare_r0c0_inv_0 output Y drives nothing",
               "line 4: spare spare_r0c1_nand2_0 output Y drives nothing",
               "line 5: spare spare_r0c1_buf_0 output X drives nothing",
               "line 6, 7, 8, 9, 10, 11, 12, 13: net q0 would drive 10 loads, over the library's fan-out limit of 8",
               "line 12: net in_a has no load"],
}

TOUCHED = ["clk_leaf", "eco_buf_0", "in_a", "n_nand", "q0", "rst_n", "scan_en", "tie_hi_0_net", "tie_lo_0_net",
           "tie_lo_1_net", "u_core.q[1]"]


def run(changes, touched, layout="layout.def", extra=()):
    result = subprocess.run([sys.executable, str(CHECK), "--changes", str(changes), "--def", str(LAYOUT / layout),
                             "--spares", str(LAYOUT / "spares.tsv"), "--lef", str(LAYOUT / "cells.lef"),
                             "--touched", str(touched), *extra], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def misses(result):
    return [line.removeprefix("MISS ") for line in result.stdout.splitlines() if line.startswith("MISS ")]


def test_good_list_passes(tmp_path):
    touched = tmp_path / "touched.txt"
    result = run(CASE / "good.txt", touched)
    assert result.returncode == 0
    assert result.stdout.splitlines() == ["CHANGE LIST PASSED: 3 spares, 11 nets touched"]
    assert touched.read_text().splitlines() == TOUCHED


def test_touched_nets_are_those_the_eco_changed():
    # used.def is layout.def after the good list, written by hand
    sys.path.insert(0, str(ROOT / "scripts"))
    from lefdef import Design, Library
    library = Library([LAYOUT / "cells.lef"])
    before, after = Design(LAYOUT / "layout.def", library), Design(LAYOUT / "used.def", library)
    names = set(before.nets) | set(after.nets)
    pins = [{name: set(design.nets[name]["pins"]) if name in design.nets else None for name in names}
            for design in (before, after)]
    assert sorted(name for name in names if pins[0][name] != pins[1][name]) == TOUCHED


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_list_fails(tmp_path, name):
    touched = tmp_path / "touched.txt"
    touched.write_text("left from an earlier run\n")
    result = run(CASE / f"{name}.txt", touched, "used.def" if name == "used_spare" else "layout.def")
    assert result.returncode == 1
    assert misses(result) == BAD[name]
    assert result.stdout.splitlines()[-1].startswith("CHANGE LIST FAILED")
    assert not touched.exists()


def test_missing_list_fails(tmp_path):
    result = run(tmp_path / "changes.txt", tmp_path / "touched.txt")
    assert result.returncode == 1
    assert misses(result) == [f"{tmp_path / 'changes.txt'}: no such file"]


def test_resolved_list_names_the_tie_nets(tmp_path):
    resolved = tmp_path / "resolved.txt"
    result = run(CASE / "good.txt", tmp_path / "touched.txt", extra=("--resolved", str(resolved)))
    assert result.returncode == 0
    lines = resolved.read_text().splitlines()
    assert not [line for line in lines if line.startswith("tie ")]
    # tie_lo_1 is nearer to u_nand_0, and its eighth pin fills it, so B goes to tie_lo_0
    assert "connect u_nand_0 A tie_lo_1_net" in lines
    assert "connect u_nand_0 B tie_lo_0_net" in lines
    assert "connect u_core.state_q[1]$_DFF_PN0_ RESET_B tie_hi_0_net" in lines


def test_tie_beyond_reach_fails(tmp_path):
    # Both tie-low cells moved 200 um away from the cells that the good list ties
    text = (LAYOUT / "layout.def").read_text()
    text = text.replace("tie_lo_0 sg13g2_tielo + PLACED ( 0 0 )", "tie_lo_0 sg13g2_tielo + PLACED ( 0 200000 )")
    text = text.replace("tie_lo_1 sg13g2_tielo + PLACED ( 30720 0 )", "tie_lo_1 sg13g2_tielo + PLACED ( 30720 200000 )")
    far = tmp_path / "far.def"
    far.write_text(text)
    result = subprocess.run([sys.executable, str(CHECK), "--changes", str(CASE / "good.txt"), "--def", str(far),
                             "--spares", str(LAYOUT / "spares.tsv"), "--lef", str(LAYOUT / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert any("nearest tie-low cell with room lies" in line for line in misses(result))


def test_renamed_register_passes(tmp_path):
    touched, resolved = tmp_path / "touched.txt", tmp_path / "resolved.txt"
    result = run(CASE / "good_rename.txt", touched, extra=("--resolved", str(resolved)))
    assert result.returncode == 0
    assert result.stdout.splitlines() == ["CHANGE LIST PASSED: 2 spares, 1 renamed, 7 nets touched"]
    assert touched.read_text().splitlines() == ["clk_leaf", "eco_alarm", "eco_buf_0", "n_nand", "rst_n",
                                                "tie_hi_0_net", "tie_lo_1_net"]
    lines = resolved.read_text().splitlines()
    assert lines[0] == "rename spare_r0c1_dff_0 u_core.alarm_q[0]$_DFF_PN0_"
    assert len(lines) == 12


def test_rename_is_written_without_escapes(tmp_path):
    changes = tmp_path / "changes.txt"
    changes.write_text((CASE / "good_rename.txt").read_text().replace("alarm_q[0]", "alarm_q\\[0\\]"))
    resolved = tmp_path / "resolved.txt"
    result = run(changes, tmp_path / "touched.txt", extra=("--resolved", str(resolved)))
    assert result.returncode == 0
    assert "rename spare_r0c1_dff_0 u_core.alarm_q[0]$_DFF_PN0_" in resolved.read_text().splitlines()

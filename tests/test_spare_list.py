"""The spare list is written from a hand-made layout, and its check refuses broken spares, rows and files. A spare
flop renamed by a change list is listed under its new name."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "spare_list"
SCRIPT = ROOT / "scripts" / "spare_list.py"
RENAME = ROOT / "tests" / "cases" / "check_change_list" / "good_rename.txt"
NEW_NAME = "u_core.alarm_q[0]$_DFF_PN0_"
LEF = ["--lef", CASE / "cells.lef"]


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def check(layout, listing, *extra):
    return run("check", "--def", CASE / layout, "--list", CASE / listing, *LEF, *extra)


def misses(result):
    return [line.removeprefix("MISS ") for line in result.stdout.splitlines() if line.startswith("MISS ")]


def test_write_gives_the_case_list(tmp_path):
    listing = tmp_path / "spares.tsv"
    result = run("write", "--def", CASE / "layout.def", "--out", listing, *LEF)
    assert result.returncode == 0
    assert listing.read_text() == (CASE / "spares.tsv").read_text()
    lines = result.stdout.splitlines()
    assert lines[0] == f"6 spares in 2 groups written to {listing}"
    assert [line.split() for line in lines[1:]] == [["inv", "1"], ["buf", "1"], ["nand2", "2"], ["dff", "2"],
                                                    ["area", "154.22", "um2"]]


def test_write_fails_without_spares(tmp_path):
    layout = tmp_path / "empty.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN cfr_top ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = run("write", "--def", layout, "--out", tmp_path / "spares.tsv")
    assert result.returncode == 1
    assert misses(result) == [f"{layout}: no spare cells"]


def test_list_passes_on_its_layout():
    result = check("layout.def", "spares.tsv")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "SPARE LIST PASSED 6 spares in 2 groups"
    assert [line.split() for line in result.stdout.splitlines()[:3]] == [
        ["group", "spares", "used", "free"], ["r0c0", "3", "0", "3"], ["r0c1", "3", "0", "3"]]


def test_used_spares_pass_only_when_allowed():
    result = check("used.def", "spares.tsv")
    assert result.returncode == 1
    assert [line.split(",")[0] for line in misses(result)] == [
        "spare_r0c0_dff_0: used", "spare_r0c0_nand2_0: used", "spare_r0c1_buf_0: used"]
    assert "spare_r0c1_buf_0: used, input A on net n_nand, not a tie net; output X on net eco_buf_0" in misses(result)

    result = check("used.def", "spares.tsv", "--allow-used")
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert [line.split(":")[0] for line in lines[:3]] == [
        "  used spare_r0c0_dff_0", "  used spare_r0c0_nand2_0", "  used spare_r0c1_buf_0"]
    assert lines[3:] == [
        "  group   spares   used   free",
        "  r0c0         3      2      1",
        "  r0c1         3      1      2",
        "  kind    spares   used   free",
        "  inv          1      0      1",
        "  buf          1      1      0",
        "  nand2        2      1      1",
        "  dff          2      1      1",
        "  all          6      3      3",
        "  3 spares used",
        "SPARE LIST PASSED 6 spares in 2 groups",
    ]


def test_broken_spares_fail():
    result = check("bad.def", "spares.tsv")
    assert result.returncode == 1
    assert misses(result) == [
        "spare_r0c1_inv_0: not placed",
        "spare_r0c1_latch_0: name is not spare_<group>_<kind><count>",
        "spare_r0c0_inv_0: master sg13g2_buf_1 in the layout, sg13g2_inv_1 in the list",
        "spare_r0c0_inv_0: master sg13g2_buf_1 is not a cell of kind inv",
        "spare_r0c1_buf_0: used, output X on net flag",
        "spare_r0c1_dff_0: CLK tied high, not low",
        "spare_r0c1_nand2_0: input B on no net",
    ]
    assert result.stdout.splitlines()[-1] == "SPARE LIST FAILED: 7 faults"


def test_rows_that_differ_fail():
    result = check("layout.def", "bad_rows.tsv")
    assert result.returncode == 1
    listing = CASE / "bad_rows.tsv"
    assert misses(result) == [
        f"{listing} line 5: spare_r0c0_nand2_0 listed again (first on line 4)",
        "spare_r0c0_dff_0: orient FS in the layout, N in the list",
        "spare_r0c0_inv_0: placed at (5.76, 0), listed at (6.24, 0)",
        "spare_r0c1_dff_0: group r0c1 in the layout, r0c0 in the list",
        "spare_r0c1_nand2_0: master sg13g2_nand2_1 in the layout, sg13g2_nand2_2 in the list",
        f"{listing} line 8: spare_r1c0_inv_0 is not a spare in the layout",
        "spare_r0c1_buf_0: spare in the layout but not in the list",
    ]


def test_unparsed_lines_fail():
    result = check("layout.def", "unparsed.tsv")
    assert result.returncode == 1
    listing = CASE / "unparsed.tsv"
    assert misses(result)[:3] == [
        f"{listing} line 1: header is not instance kind master x_um y_um orient group",
        f"{listing} line 3: 6 fields, not 7",
        f"{listing} line 6: place 30.72um 3.780 is not a number pair",
    ]


def test_missing_files_fail(tmp_path):
    result = check("layout.def", tmp_path / "spares.tsv")
    assert result.returncode == 1
    assert misses(result) == [f"{tmp_path / 'spares.tsv'}: no such file"]
    result = run("check", "--def", CASE / "layout.def", "--list", CASE / "spares.tsv", "--lef", tmp_path / "cells.lef")
    assert result.returncode == 1
    assert misses(result) == [f"{tmp_path / 'cells.lef'}: no such file"]


# Renamed spares

def test_write_lists_a_renamed_spare_under_its_new_name(tmp_path):
    listing = tmp_path / "spares.tsv"
    result = run("write", "--def", CASE / "renamed.def", "--out", listing, *LEF, "--changes", RENAME)
    assert result.returncode == 0
    assert listing.read_text() == (CASE / "renamed.tsv").read_text()
    assert result.stdout.splitlines()[-1] == f"  {NEW_NAME} is spare spare_r0c1_dff_0"


def test_renamed_spare_passes_with_its_change_list():
    result = check("renamed.def", "renamed.tsv", "--changes", RENAME, "--allow-used")
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert lines[1].startswith(f"  used {NEW_NAME}: input CLK on net clk_leaf")
    assert lines[2:5] == ["  group   spares   used   free", "  r0c0         3      0      3",
                          "  r0c1         3      2      1"]
    assert "  dff          2      1      1" in lines
    assert lines[-2:] == ["  2 spares used", "SPARE LIST PASSED 6 spares in 2 groups"]


def test_renamed_spare_is_not_a_spare_without_the_change_list():
    result = check("renamed.def", "spares.tsv", "--allow-used")
    assert result.returncode == 1
    assert misses(result) == [f"{CASE / 'spares.tsv'} line 6: spare_r0c1_dff_0 is not a spare in the layout"]
    result = check("renamed.def", "renamed.tsv", "--allow-used")
    assert result.returncode == 1
    assert misses(result) == [f"{CASE / 'renamed.tsv'} line 7: {NEW_NAME} is not a spare in the layout"]


def test_rename_missing_from_the_layout_fails(tmp_path):
    changes = CASE / "rename_missing.txt"
    result = check("renamed.def", "renamed.tsv", "--changes", changes, "--allow-used")
    assert result.returncode == 1
    assert misses(result) == [
        f"{changes} line 2: u_core.alarm_q[1]$_DFF_PN0_, the new name of spare_r0c1_dff_0, is not in the layout",
        f"{CASE / 'renamed.tsv'} line 7: {NEW_NAME} is not a spare in the layout",
    ]
    # The layout before the ECO still has the old name
    result = run("write", "--def", CASE / "layout.def", "--out", tmp_path / "spares.tsv", *LEF, "--changes", RENAME)
    assert result.returncode == 1
    assert misses(result) == [f"{RENAME} line 3: {NEW_NAME}, the new name of spare_r0c1_dff_0, is not in the layout "
                              f"(spare_r0c1_dff_0 still is)"]


# Bad rename lists against renamed.def: the list and the fault it must give
BAD_RENAMES = {
    "not_spare": ("rename u_ff_0 u_core.alarm_q[0]$_DFF_PN0_", "line 1: u_ff_0 is renamed but is not a spare"),
    "renamed_twice": ("rename spare_r0c1_dff_0 u_core.alarm_q[0]$_DFF_PN0_\nrename spare_r0c1_dff_0 u_inv_0",
                      "line 2: spare spare_r0c1_dff_0 renamed twice (first on line 1)"),
    "name_taken": ("rename spare_r0c1_dff_0 u_core.alarm_q[0]$_DFF_PN0_\n"
                   "rename spare_r0c0_dff_0 u_core.alarm_q[0]$_DFF_PN0_",
                   "line 2: new name u_core.alarm_q[0]$_DFF_PN0_ is already given on line 1"),
    "spare_name": ("rename spare_r0c1_dff_0 spare_r0c1_alarm_0",
                   "line 1: new name spare_r0c1_alarm_0 begins with spare_"),
    "both_names": ("rename spare_r0c0_dff_0 u_ff_0",
                   "line 1: spare_r0c0_dff_0 is in the layout beside its new name u_ff_0"),
    "field_count": ("rename spare_r0c1_dff_0", "line 1: rename has 1 fields, 2 expected"),
}


@pytest.mark.parametrize("name", sorted(BAD_RENAMES))
def test_bad_renames_fail(tmp_path, name):
    text, fault = BAD_RENAMES[name]
    changes = tmp_path / "changes.txt"
    changes.write_text(text + "\n")
    result = run("write", "--def", CASE / "renamed.def", "--out", tmp_path / "spares.tsv", *LEF, "--changes", changes)
    assert result.returncode == 1
    assert misses(result) == [f"{changes} {fault}"]


def test_renamed_spare_left_free_fails(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text((CASE / "layout.def").read_text().replace("spare_r0c1_dff_0", NEW_NAME))
    result = run("check", "--def", layout, "--list", CASE / "renamed.tsv", *LEF, "--changes", RENAME, "--allow-used")
    assert result.returncode == 1
    assert misses(result) == [f"{NEW_NAME}: renamed from spare_r0c1_dff_0 but not connected"]


def test_missing_change_list_fails(tmp_path):
    result = check("renamed.def", "renamed.tsv", "--changes", tmp_path / "changes.txt")
    assert result.returncode == 1
    assert misses(result) == [f"{tmp_path / 'changes.txt'}: no such file"]

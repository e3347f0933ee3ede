"""The touched-path check reports the worst path through each listed net of a stand-in netlist, and fails on each bad input."""

import csv
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "touched_paths"
NETLIST = ROOT / "tests" / "cases" / "check_clock_slew" / "good.v"
CHECK = ROOT / "scripts" / "touched_paths.tcl"
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def run(tmp_path, nets, **settings):
    env = dict(os.environ, TOUCHED_NETS=str(nets), TOUCHED_NETLIST=str(NETLIST), CHECK_OUT=str(tmp_path / "out"))
    for name in ("TOUCHED_SPEF", "TOUCHED_SDC", "TOUCHED_ROLE", "TOUCHED_MODE"):
        env.pop(name, None)
    env.update(settings)
    result = subprocess.run([env.get("STA", "sta"), "-no_init", "-no_splash", "-exit", str(CHECK)],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def table(tmp_path):
    with open(tmp_path / "out" / "touched_paths.tsv", newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def spef_folder(tmp_path, name):
    folder = tmp_path / "spef"
    folder.mkdir()
    for corner in CORNERS:
        shutil.copy(CASE / f"{name}.spef", folder / f"{corner}.spef")
    return str(folder)


def test_stand_in_passes(tmp_path):
    result = run(tmp_path, CASE / "nets.txt")
    assert result.returncode == 0
    assert "touched paths check: PASS" in result.stdout
    rows = table(tmp_path)
    assert len(rows) == 16
    assert {(row["mode"], row["corner"], row["check"]) for row in rows} == {
        ("func", "slow_1p08V_125C", "setup"), ("shift", "slow_1p08V_125C", "setup"),
        ("func", "fast_1p32V_m40C", "hold"), ("shift", "fast_1p32V_m40C", "hold")}
    chain = [row for row in rows if row["net"] == "core_q[3]"]
    assert all(row["startpoint"] == "core_flop_3/Q" and row["endpoint"] == "core_flop_4/D" for row in chain)
    assert all(float(row["slack_ns"]) > 0 for row in chain)
    assert all(row["note"] == "clock" for row in rows if row["net"] == "core_leaf[1]")
    constant = {row["mode"]: row for row in rows if row["net"] == "scan_en"}
    assert constant["func"]["slack_ns"] == "-" and constant["func"]["note"] == "constant 0"
    assert constant["shift"]["note"] == "constant 1"
    summary = (tmp_path / "out" / "summary.txt").read_text()
    assert "worst setup +" in summary and "worst hold +" in summary
    assert "constant 0 (func), constant 1 (shift)" in summary


def test_missing_net_fails(tmp_path):
    result = run(tmp_path, CASE / "missing.txt")
    assert result.returncode == 1
    assert "MISS net core_q[48] is not in the netlist" in result.stdout
    assert "touched paths check: FAIL" in result.stdout
    assert {row["note"] for row in table(tmp_path) if row["net"] == "core_q[48]"} == {"not in netlist"}


def test_tight_clock_fails(tmp_path):
    result = run(tmp_path, CASE / "nets.txt", TOUCHED_SDC=str(CASE / "tight.sdc"))
    assert result.returncode == 1
    assert "MISS core_q[3] slow_1p08V_125C/func setup slack -" in result.stdout
    assert "core_flop_3/Q -> core_flop_4/D" in result.stdout
    assert "touched paths check: FAIL" in result.stdout


def test_hold_through_clock_tree_fails(tmp_path):
    result = run(tmp_path, CASE / "trunk.txt")
    assert result.returncode == 1
    assert "MISS core_trunk fast_1p32V_m40C/func hold slack -" in result.stdout
    assert "frm_data[0] -> core_flop_0/D" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, CASE / "unparsed.txt")
    assert result.returncode == 1
    assert "is no net name: core_q[4] core_q[5]" in result.stdout


def test_missing_list_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.txt")
    assert result.returncode == 2
    assert "MISS TOUCHED_NETS names no readable file" in result.stdout


def test_session_without_result_fails(tmp_path):
    empty = tmp_path / "empty"
    empty.mkdir()
    result = run(tmp_path, CASE / "nets.txt", TOUCHED_SPEF=str(empty))
    assert result.returncode == 1
    for session in ("slow_1p08V_125C/func", "slow_1p08V_125C/shift", "fast_1p32V_m40C/func", "fast_1p32V_m40C/shift"):
        assert f"MISS {session}: the timer gave no result" in result.stdout


def test_parasitics_are_read(tmp_path):
    result = run(tmp_path, CASE / "annotated.txt", TOUCHED_SPEF=spef_folder(tmp_path, "stand_in"))
    assert result.returncode == 0
    assert f"parasitics {tmp_path / 'spef'}" in result.stdout


def test_unannotated_net_fails(tmp_path):
    result = run(tmp_path, CASE / "nets.txt", TOUCHED_SPEF=spef_folder(tmp_path, "stand_in"))
    assert result.returncode == 1
    assert "MISS net core_leaf[1] has no parasitics in slow_1p08V_125C.spef" in result.stdout
    assert "MISS net core_q[3] has no parasitics" not in result.stdout


def test_spef_of_other_layout_fails(tmp_path):
    result = run(tmp_path, CASE / "annotated.txt", TOUCHED_SPEF=spef_folder(tmp_path, "other_layout"))
    assert result.returncode == 1
    assert "MISS slow_1p08V_125C.spef does not match the netlist" in result.stdout
    assert "core_flop_9 not connected to net core_q[3]" in result.stdout

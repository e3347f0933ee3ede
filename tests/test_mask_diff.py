"""The mask diff passes layouts that differ on metal and via layers only and fails base layer changes and
files or cells it can't read."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "mask_diff"
SCRIPT = ROOT / "scripts" / "mask_diff.py"

# The check needs the klayout module, so it runs under the Python that has it. Without that module every test
# fails with the script's MISS line instead of being skipped.
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run(after, *extra, out, top="cfr_top"):
    command = [PYTHON, str(SCRIPT), "--before", str(CASE / "base.gds"), "--after", str(CASE / after),
               "--top", top, "--out", str(out), *map(str, extra)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def table(out):
    lines = (out / "mask_diff.tsv").read_text().splitlines()
    columns = lines[0].split("\t")
    return {row["layer"]: row for row in (dict(zip(columns, line.split("\t"))) for line in lines[1:])}


def misses(result):
    return [line.removeprefix("MISS ") for line in result.stdout.splitlines() if line.startswith("MISS ")]


def test_klayout_module_imports():
    result = subprocess.run([PYTHON, "-c", "import klayout.db"], capture_output=True, text=True)
    assert result.returncode == 0, f"{PYTHON} can't import klayout.db; set PYTHON_EXE to the Python that has it"


def test_cases_are_current():
    result = subprocess.run([PYTHON, str(CASE / "make_cases.py"), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("mode", [[], ["--tiled"]], ids=["deep", "tiled"])
def test_metal_and_via_changes_pass(tmp_path, mode):
    result = run("metal.gds", *mode, out=tmp_path)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "MASK DIFF PASSED: only metal and via layers changed (2 layers)"
    rows = table(tmp_path)
    changed = {layer: (row["class"], row["xor_area_um2"]) for layer, row in rows.items() if row["changed"] == "yes"}
    assert changed == {"10/0": ("metal", "1.9500"), "19/0": ("via", "0.0361")}
    assert [rows["19/0"][key] for key in ("name", "shapes_before", "shapes_after")] == ["Via1.drawing", "1", "2"]

    # The landing pad lies inside the inv's own Metal1, so the count grows and the mask stays
    assert [rows["8/0"][key] for key in ("shapes_before", "shapes_after", "changed")] == ["6", "7", "no"]
    assert [rows["6/0"][key] for key in ("name", "class")] == ["Cont.drawing", "base"]
    assert [rows["235/4"][key] for key in ("name", "class")] == ["235/4", "base"]
    assert len(rows) == 12


def test_same_file_passes(tmp_path):
    result = run("base.gds", out=tmp_path)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "MASK DIFF PASSED: only metal and via layers changed (0 layers)"


def test_renamed_label_is_a_metal_change(tmp_path):
    result = run("label.gds", out=tmp_path)
    assert result.returncode == 0
    row = table(tmp_path)["10/25"]
    assert [row[key] for key in ("name", "xor_area_um2", "texts_differ", "changed")] == [
        "Metal2.text", "0.0000", "2", "yes"]


@pytest.mark.parametrize("mode", [[], ["--tiled"]], ids=["deep", "tiled"])
def test_base_layer_changes_fail(tmp_path, mode):
    result = run("poly.gds", *mode, out=tmp_path)
    assert result.returncode == 1
    assert misses(result) == ["GatPoly.drawing (5/0): base layer changed, xor 0.2100 um2, 0 texts",
                              "pSD.drawing (14/0): base layer changed, xor 4.0000 um2, 0 texts"]
    assert result.stdout.splitlines()[-1] == "MASK DIFF FAILED: base layers changed (2 layers)"
    assert [table(tmp_path)["14/0"][key] for key in ("shapes_before", "shapes_after")] == ["0", "1"]


def test_moved_cell_fails(tmp_path):
    result = run("moved.gds", out=tmp_path)
    assert result.returncode == 1
    assert [miss.split(":")[0] for miss in misses(result)] == [
        "Activ.drawing (1/0)", "GatPoly.drawing (5/0)", "Cont.drawing (6/0)", "NWell.drawing (31/0)"]
    rows = table(tmp_path)
    assert [rows["8/25"][key] for key in ("texts_differ", "changed")] == ["4", "yes"]
    assert rows["10/0"]["changed"] == "no"


def test_missing_file_fails(tmp_path):
    result = run("absent.gds", out=tmp_path)
    assert result.returncode == 1
    assert misses(result) == [f"after {CASE / 'absent.gds'}: no such file"]
    assert result.stdout.splitlines()[-1] == "MASK DIFF FAILED"
    assert not (tmp_path / "mask_diff.tsv").exists()


def test_unreadable_file_fails(tmp_path):
    result = run("broken.gds", out=tmp_path)
    assert result.returncode == 1
    assert misses(result)[0].startswith(f"after {CASE / 'broken.gds'} can't be read: ")
    assert result.stdout.splitlines()[-1] == "MASK DIFF FAILED"


def test_wrong_top_cell_fails(tmp_path):
    result = run("metal.gds", out=tmp_path, top="cfr_core")
    assert result.returncode == 1
    assert misses(result) == [f"before {CASE / 'base.gds'}: no cell cfr_core (top cells: cfr_top)"]
    assert result.stdout.splitlines()[-1] == "MASK DIFF FAILED"


def test_missing_layer_table_fails(tmp_path):
    table_path = tmp_path / "absent.lyp"
    result = run("metal.gds", "--layer-table", table_path, out=tmp_path / "out")
    assert result.returncode == 1
    assert misses(result) == [f"layer table {table_path} not found; set PDK_ROOT or give --layer-table"]

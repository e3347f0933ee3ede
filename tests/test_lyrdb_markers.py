"""The marker count passes a report without markers and fails one with markers, one that names no rule,
one without items, a missing file and a file that is no report."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "lyrdb_markers"
SCRIPT = ROOT / "scripts" / "lyrdb_markers.py"


def run(*paths):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_clean_report_passes():
    result = run(CASE / "clean.lyrdb")
    assert result.returncode == 0
    assert "2 rules, 0 markers" in result.stdout
    assert "MARKER CHECK PASSED" in result.stdout


def test_markers_fail():
    result = run(CASE / "clean.lyrdb", CASE / "marked.lyrdb")
    assert result.returncode == 1
    assert "Ant.c: 2" in result.stdout
    assert "MARKER CHECK FAILED" in result.stdout


def test_report_without_rules_fails():
    result = run(CASE / "norules.lyrdb")
    assert result.returncode == 1
    assert "names no rule" in result.stdout


def test_report_without_items_fails():
    assert run(CASE / "noitems.lyrdb").returncode == 1


def test_missing_report_fails(tmp_path):
    assert run(tmp_path / "none.lyrdb").returncode == 1


def test_other_file_fails():
    assert run(CASE / "README.rst").returncode == 1

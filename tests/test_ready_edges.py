"""The frm_ready comparison lists the moved edges of two traces with the same stream, and fails a
stream moved or changed, unpaired edges, a garbled or missing trace and a failed or unfinished run."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "ready_edges"
SCRIPT = ROOT / "scripts" / "ready_edges.py"


def run(before, after):
    result = subprocess.run([sys.executable, str(SCRIPT), str(before), str(after), "--names", "cfr,cfr1k"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_moved_window_listed():
    result = run(CASE / "cfr.log", CASE / "cfr1k.log")
    assert result.returncode == 0
    assert "2 frm_ready edges moved" in result.stdout
    assert "    4   0      1         4900       5000       5021    +21" in result.stdout
    assert "ready edges: PASS" in result.stdout


def test_same_trace_passes():
    result = run(CASE / "cfr.log", CASE / "cfr.log")
    assert result.returncode == 0
    assert "0 frm_ready edges moved" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("stream_moved", "MISMATCH modulator sample 1: 484 1a2c 0c1d 0 against 485 1a2c 0c1d 0"),
    ("stream_data", "MISMATCH modulator sample 2"),
    ("missing_edge", "MISMATCH 6 frm_ready edges against 5"),
    ("garbled", "unreadable trace line: READY 8126"),
    ("untraced", "no STROBE lines"),
    ("failed", "the run failed"),
    ("unfinished", "no BENCH PASS"),
])
def test_bad_trace_fails(name, message):
    result = run(CASE / "cfr.log", CASE / f"{name}.log")
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_log_fails(tmp_path):
    result = run(CASE / "cfr.log", tmp_path / "none.log")
    assert result.returncode == 1
    assert "No such file" in result.stdout

"""The power report takes a hand-made netlist apart by kind and gate, and refuses inputs it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "power_report"
REPORT = ROOT / "scripts" / "power_report.py"


def run(tmp_path, activity="activity.tcl", netlist="final.v"):
    out = tmp_path / "power.rst"
    result = subprocess.run([sys.executable, str(REPORT), "--instances", str(CASE / "instances.tsv"),
                             "--activity", str(CASE / activity), "--netlist", str(CASE / netlist),
                             "--liberty", str(CASE / "macro.lib"), "--out", str(out)],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result, out


def rows(text):
    found = {}
    for line in text.splitlines():
        parts = line.split("  ")
        parts = [part.strip() for part in parts if part.strip()]
        if len(parts) >= 2 and not set(parts[0]) <= {"="}:
            found[parts[0]] = parts[1:]
    return found


def test_good_case_passes(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0
    text = out.read_text()
    assert "Total 2.027 mW" in text
    found = rows(text)
    assert found["clock tree above the gates"] == ["1", "1.000", "0.000"]
    assert found["flip-flops, RTL gates"][:2] == ["1", "0.004"]
    assert found["flip-flops, synthesis gates"][:2] == ["1", "0.005"]
    assert found["flip-flops, free clock"][:2] == ["1", "0.006"]
    assert found["clock gates, RTL"][:2] == ["1", "0.002"]
    assert found["clock gates, synthesis"][:2] == ["1", "0.003"]
    assert found["u_engine.u_clock_gate"] == ["1", "1", "0.250", "0.004", "0.002"]
    assert found["u_bank0 (synthesis)"] == ["1", "1", "0.500", "0.005", "0.003"]
    # Read energy 10 pJ in half the cycles of a 119.07 MHz clock
    assert found["u_store"][-2:] == ["0.595", "1.000"]


def test_unparsed_activity_fails(tmp_path):
    result, out = run(tmp_path, activity="activity_bad.tcl")
    assert result.returncode == 1
    assert "unparsed activity line" in result.stderr
    assert not out.exists()


def test_missing_netlist_fails(tmp_path):
    result, out = run(tmp_path, netlist="missing.v")
    assert result.returncode == 1
    assert not out.exists()

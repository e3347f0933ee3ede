"""The floorplan check fails on a floorplan that breaks its rules."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan"


def test_case_is_current():
    result = subprocess.run([sys.executable, str(CASE / "make_bad_case.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASE / "bad.def"), "--config", str(CASE / "bad_config.mk")],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    misses = [line for line in result.stdout.splitlines() if line.strip().startswith("MISS")]
    expected = [
        "utilization over core less keep-out",
        "no cells",
        "no supply straps or rails",
        "orientation R0 or MX only",
        "modulator on the east edge",
        "chain 0 on core_clk",
        "chain 8",
        "core_clk chains balanced within one flop",
        "MAX_ROUTING_LAYER",
        "no signal wire above Metal5",
    ]
    for label in expected:
        assert any(label in line for line in misses), label
    assert any("every scan flop in a chain" in line and "spare_r0c0_dff1" in line for line in misses)
    assert "spare_r0c0_dff0" not in result.stdout
    assert "1 unused spare flops off the chains" in result.stdout
    assert "core_clk, reg_clk" in result.stdout
    assert "synchronizer first stage" in result.stdout


def test_bad_single_polar_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASE / "bad_cfr1k.def"), "--level", "cfr1k"],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    misses = [line for line in result.stdout.splitlines() if line.strip().startswith("MISS")]
    for label in ("east polar macro", "polar channel free of blockages", "modulator on the east edge"):
        assert any(label in line for line in misses), label
    assert "u_polar N, pin edge +145.12 um" in result.stdout
    assert "placement soft at 1205.28, 725.00" in result.stdout
    assert "ok   all nine placed" in result.stdout
    assert "east pair" not in result.stdout


def test_rail_ending_at_keepout_edge_is_outside():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    die = (0.0, 0.0, 2191.68, 1685.88)
    rail = (1873.22, 1670.54, 1991.68, 1670.98)
    assert not check_floorplan.overlaps(rail, check_floorplan.keepout_box(die))
    assert check_floorplan.overlaps((1873.22, 1670.54, 1991.7, 1670.98), check_floorplan.keepout_box(die))

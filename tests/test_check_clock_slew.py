"""The clock slew check passes a buffered stand-in tree, and fails where one weak buffer drives every register or where the netlist, the parasitics or the platform's Liberty is missing."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_clock_slew"
CHECK = ROOT / "scripts" / "check_clock_slew.tcl"


def run(tmp_path, name, **settings):
    env = dict(os.environ, CLOCK_SLEW_NETLIST=str(CASE / f"{name}.v"), CHECK_OUT=str(tmp_path))
    env.pop("CLOCK_SLEW_SPEF", None)
    env.update(settings)
    result = subprocess.run([env.get("STA", "sta"), "-no_init", "-no_splash", "-exit", str(CHECK)],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(CASE / "make_cases.py"), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_buffered_tree_passes(tmp_path):
    result = run(tmp_path, "good")
    assert result.returncode == 0
    assert "clock slew check: PASS" in result.stdout
    for role in ("slow", "typical", "fast"):
        for mode in ("func", "shift"):
            assert (tmp_path / f"{role}_{mode}.tsv").exists()


def test_weak_tree_fails(tmp_path):
    result = run(tmp_path, "bad")
    assert result.returncode == 1
    assert "clock slew check: FAIL" in result.stdout
    for miss in ("MISS slow/func:", "MISS slow/shift:", "MISS fast/func:"):
        assert miss in result.stdout, miss
    assert "worst 0.846 ns at core_flop_0/CLK" in result.stdout
    report = (tmp_path / "slow_func.tsv").read_text()
    assert "\tu_reg_gate/GCLK\tsg13g2_slgcp_1" in report
    assert "\tu_reg_leaf/A\tsg13g2_buf_1" in report


def test_missing_parasitics_fail(tmp_path):
    result = run(tmp_path / "out", "good", CLOCK_SLEW_SPEF=str(tmp_path / "parasitics"))
    assert result.returncode == 1
    assert "MISS slow/func: the timer gave no result" in result.stdout
    assert "clock slew check: FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "out", "absent")
    assert result.returncode == 1
    assert "clock slew check: FAIL" in result.stdout


def test_missing_platform_liberty_fails(tmp_path):
    # With no platform copy the check must stop, not fall back to the kit's libs.ref copy.
    result = run(tmp_path / "out", "good", FLOW_HOME=str(tmp_path / "flow"))
    assert result.returncode == 1
    assert "MISS slow/func: the timer gave no result" in result.stdout
    assert "sg13g2_stdcell_slow_1p08V_125C.lib" in result.stdout
    assert "clock slew check: FAIL" in result.stdout

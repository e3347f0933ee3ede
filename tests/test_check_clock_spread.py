"""The clock spread check passes a balanced stand-in tree, and fails a late lane register, a spread over the limits, a register without a clock, a netlist without lanes and missing inputs."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_clock_spread"
CHECK = ROOT / "scripts" / "check_clock_spread.tcl"


def run(tmp_path, netlist, **settings):
    env = dict(os.environ, CLOCK_SPREAD_NETLIST=str(netlist), CHECK_OUT=str(tmp_path))
    for name in ("CLOCK_SPREAD_SPEF", "CLOCK_SPREAD_CORE_NS", "CLOCK_SPREAD_LANE_NS", "CLOCK_SPREAD_WORKER"):
        env.pop(name, None)
    env.update(settings)
    result = subprocess.run([env.get("STA", "sta"), "-no_init", "-no_splash", "-exit", str(CHECK)],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def group_row(stdout, name):
    for line in stdout.splitlines():
        if line.startswith(f"  {name} "):
            return line.split()
    raise AssertionError(f"no row for {name}")


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(CASE / "make_cases.py"), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_balanced_tree_passes(tmp_path):
    result = run(tmp_path, CASE / "good.v")
    assert result.returncode == 0
    assert "clock spread check: PASS" in result.stdout
    # The SRAM sits on the clock port and the clock gates ahead of their leaves, so counting either
    # would widen the core group past its limit.
    assert "Left out: 1 SRAM clock pins, 2 clock gates, 1 spare flip-flops with a tied clock, 4 registers" in result.stdout
    assert group_row(result.stdout, "core_clk")[1] == "24"
    for lane in ("0", "1"):
        row = group_row(result.stdout, f"lane {lane}")
        assert row[2] == "8" and row[-1] == "ok"
    report = (tmp_path / "slow_func.tsv").read_text().splitlines()
    assert report[0] == "late_ns\tearly_ns\tpin\tcell\tlane"
    assert len(report) == 25
    assert not any("spare_" in line or "u_macro" in line or "reg_flop" in line for line in report)
    assert (tmp_path / "summary.txt").read_text().strip().endswith("clock spread check: PASS")


def test_late_lane_register_fails(tmp_path):
    result = run(tmp_path, CASE / "bad.v")
    assert result.returncode == 1
    assert "clock spread check: FAIL" in result.stdout
    assert group_row(result.stdout, "lane 0")[-1] == "ok"
    assert group_row(result.stdout, "lane 1")[-1] == "MISS"
    assert group_row(result.stdout, "core_clk")[-1] == "MISS"
    assert "MISS lane 1: spread 0.6371 ns over 0.150 ns" in result.stdout
    assert "latest   u_clipper.lanes[1].u_lane.x_q[7]$_DFF_P_/CLK" in result.stdout


def test_limits_come_from_the_environment(tmp_path):
    result = run(tmp_path / "tight", CASE / "good.v", CLOCK_SPREAD_CORE_NS="0.15")
    assert result.returncode == 1
    assert "MISS core_clk: spread 0.1585 ns over 0.150 ns" in result.stdout
    result = run(tmp_path / "loose", CASE / "bad.v", CLOCK_SPREAD_CORE_NS="1.0", CLOCK_SPREAD_LANE_NS="1.0")
    assert result.returncode == 0
    assert group_row(result.stdout, "lane 1")[-2:] == ["1.000", "ok"]
    assert "clock spread check: PASS" in result.stdout


def test_parasitics_are_read(tmp_path):
    # The long wire on lane 1's leaf makes the lane late as a whole.
    result = run(tmp_path, CASE / "good.v", CLOCK_SPREAD_SPEF=str(CASE / "parasitics"))
    assert result.returncode == 1
    assert "parasitics spef" in result.stdout
    assert group_row(result.stdout, "lane 1")[3] == "1.2308"
    assert group_row(result.stdout, "core_clk")[-1] == "MISS"
    assert "clock spread check: FAIL" in result.stdout


def test_register_without_clock_fails(tmp_path):
    result = run(tmp_path, CASE / "loose.v")
    assert result.returncode == 1
    assert "MISS register clock pin without a clock: core_flop_7/CLK" in result.stdout
    assert "clock spread check: FAIL" in result.stdout


def test_netlist_without_lanes_fails(tmp_path):
    result = run(tmp_path, ROOT / "tests" / "cases" / "check_clock_slew" / "good.v")
    assert result.returncode == 1
    assert "MISS no register of a clipper lane" in result.stdout
    assert "clock spread check: FAIL" in result.stdout


def test_missing_parasitics_fail(tmp_path):
    result = run(tmp_path / "out", CASE / "good.v", CLOCK_SPREAD_SPEF=str(tmp_path / "parasitics"))
    assert result.returncode == 1
    assert "MISS slow/func: the timer gave no result" in result.stdout
    assert "clock spread check: FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "out", CASE / "absent.v")
    assert result.returncode == 1
    assert "clock spread check: FAIL" in result.stdout


def test_missing_platform_liberty_fails(tmp_path):
    result = run(tmp_path / "out", CASE / "good.v", FLOW_HOME=str(tmp_path / "flow"))
    assert result.returncode == 1
    assert "sg13g2_stdcell_slow_1p08V_125C.lib" in result.stdout
    assert "clock spread check: FAIL" in result.stdout

"""The constraints view check passes a stand-in's functional SDC and fails its broken copy."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_sdc"
CHECK = ROOT / "flow" / "views" / "check_sdc.tcl"
LIBRARY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / \
    "sg13g2_stdcell_slow_1p08V_125C.lib"


def run(name):
    env = dict(os.environ, VIEW_MODE="func", VIEW_SDC=str(CASE / f"{name}.sdc"), VIEW_NETLIST=str(CASE / "stub.v"),
               VIEW_TOP="stub", VIEW_LIBS=str(LIBRARY))
    env.pop("TECH_LEF", None)
    result = subprocess.run([env.get("STA", "sta"), "-no_init", "-no_splash", "-exit", str(CHECK)],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def test_good_view_passes():
    result = run("good_func")
    assert result.returncode == 0
    assert "SDC CHECK PASSED (func)" in result.stdout


def test_bad_view_fails():
    result = run("bad_func")
    assert result.returncode == 1
    failure = [line for line in result.stdout.splitlines() if line.startswith("SDC CHECK FAILED")]
    assert failure, result.stdout
    assert "warnings while reading" in failure[0]
    assert "scan_en is not held at 0" in failure[0]
    assert "port 'data_out' not found" in result.stdout
    assert "pin 'u_flop/CLK' not found" in result.stdout


def test_hold_alone_fails():
    result = run("hold_alone_func")
    assert result.returncode == 1
    failure = [line for line in result.stdout.splitlines() if line.startswith("SDC CHECK FAILED")]
    assert failure, result.stdout
    assert failure[0] == ("SDC CHECK FAILED (func): clock uncertainty on one side only: reg_clk (setup alone), "
                          "flop/CLK (hold alone)")

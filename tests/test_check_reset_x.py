"""The four-state reset check passes the RTL and fails on a stand-in top whose outputs come from unreset registers."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_reset_x.sh"
CASE = ROOT / "tests" / "cases" / "check_reset_x"


def run(tmp_path, *args):
    env = dict(os.environ, CHECK_OUT=str(tmp_path))
    result = subprocess.run([str(CHECK), *args], capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def test_rtl_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "reset check: PASS" in result.stdout
    assert "ID read: 43465231" in result.stdout


def test_unreset_outputs_fail(tmp_path):
    result = run(tmp_path, str(CASE / "design.json"))
    assert result.returncode == 1
    assert "reset check: FAIL" in result.stdout
    for miss in ("MISS frm_ready unknown", "MISS reg_rdata unknown", "MISS mod_env nonzero while its valid is low",
                 "MISS reg_rdata nonzero while its valid is low", "MISS ID read"):
        assert miss in result.stdout, miss
    for good in ("mod_valid", "reg_ack"):
        assert f"MISS {good}" not in result.stdout

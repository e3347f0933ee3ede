"""The derate check passes the project's constraints and fails where the aging factor is missing or misplaced."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_derate"
CHECK = ROOT / "scripts" / "check_derate.py"


def run(tmp_path, *args):
    result = subprocess.run([sys.executable, str(CHECK), "--out", str(tmp_path), *args],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_constraints_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "derate check: PASS" in result.stdout


def test_missing_aging_fails(tmp_path):
    result = run(tmp_path, "--sdc", str(CASES / "no_aging.sdc"))
    assert result.returncode == 1
    assert "MISS slow/func: late cell derate 1.0500 below 1.113" in result.stdout


def test_aging_at_fast_role_fails(tmp_path):
    result = run(tmp_path, "--sdc", str(CASES / "aged_everywhere.sdc"))
    assert result.returncode == 1
    assert "MISS fast/func: late cell derate 1.1130 carries aging at the fast role" in result.stdout
    assert "MISS typical/shift: late net derate 1.0000 below 1.05" in result.stdout

"""The probe runner passes a run that stops at the probed assertion, and fails one that stops at
another assertion, fails only in the testbench, passes, or cannot run (a stale patch, a missing
header line, a missing simulator)."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "assert_probe_check"
SCRIPT = ROOT / "scripts" / "assert_probes.py"


def run(tmp_path, probe, log, status=1, simulate=None):
    simulate = simulate or f"{sys.executable} {CASE / 'fake_sim.py'} LIST TOP"
    env = dict(os.environ, FAKE_LOG=str(CASE / log), FAKE_EXIT=str(status))
    result = subprocess.run([sys.executable, str(SCRIPT), "--simulate", simulate, "--design", str(ROOT / "designs" / "cfr1k.json"),
                             "--out", str(tmp_path), str(CASE / probe)], capture_output=True, text=True, cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result


def test_probed_assertion_passes(tmp_path):
    result = run(tmp_path, "good.patch", "expected.log")
    assert result.returncode == 0
    assert "seen     polar macro accessed in the cycle after a read" in result.stdout
    assert "en_q <= req | (en_q & ~we_q & ~rd_wait_q);" in (tmp_path / "good" / "rtl" / "cfr_polar_wide.sv").read_text()
    assert "rtl/cfr_polar_wide.sv" in (tmp_path / "good" / "files.f").read_text()


@pytest.mark.parametrize("log, status, seen", [
    ("other.log", 1, "seen     polar write in a read cycle"),
    ("bench_only.log", 1, "exit 1 with no simulator error (BENCH FAIL at 10.0 ns"),
    ("passed.log", 0, "the run passed"),
])
def test_other_outcome_fails(tmp_path, log, status, seen):
    result = run(tmp_path, "good.patch", log, status)
    assert result.returncode == 1
    assert seen in result.stdout
    assert "1 failed" in result.stdout


@pytest.mark.parametrize("probe, message", [
    ("stale.patch", "the patch does not apply"),
    ("no_expect.patch", "no Expect line"),
])
def test_probe_that_cannot_run_fails(tmp_path, probe, message):
    result = run(tmp_path, probe, "expected.log")
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_simulator_fails(tmp_path):
    result = run(tmp_path, "good.patch", "expected.log", simulate="no-such-simulator LIST TOP")
    assert result.returncode == 1
    assert "cannot run" in result.stdout

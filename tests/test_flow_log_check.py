"""The placed-design gate passes a clean log and rejects each kind of fault."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "placed_gate"


def run(name, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flow_log_check.py"), str(CASE / name), *options],
                          capture_output=True, text=True)


def test_clean_log_passes():
    assert run("good.txt").returncode == 0


def test_spare_flops_without_clock_pass():
    result = run("spare_clocks.txt")
    assert result.returncode == 0, result.stdout
    assert "only spare flops" in result.stdout


@pytest.mark.parametrize("name", ["unmatched.txt", "unconstrained.txt", "turned_macro.txt",
                                  "open_supply.txt", "missing_mode.txt", "unclocked.txt"])
def test_fault_fails(name):
    result = run(name)
    assert result.returncode == 1, result.stdout
    assert "MISS" in result.stdout


def test_macro_count_follows_the_level():
    assert run("good.txt", "--macros", "10").returncode == 0
    result = run("good.txt", "--macros", "9")
    assert result.returncode == 1, result.stdout
    assert "expected 9 macros, found 10" in result.stdout

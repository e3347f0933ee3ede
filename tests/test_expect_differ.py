"""The judge of a must-fail equivalence run passes the expected difference and fails every other report."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "expect_differ"
SCRIPT = ROOT / "scripts" / "expect_differ.py"
REGISTERS = ["u_reg_file.resp_rdata[4]", "u_reg_file.resp_rdata[6]"]


def run(name, *extra):
    command = [sys.executable, str(SCRIPT), "--report", str(CASE / name), "--check", "rtl",
               "--registers", *REGISTERS, "--unpaired", "u_reg_file.phase_alarm", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_expected_difference():
    result = run("differ.json")
    assert result.returncode == 0, result.stdout
    assert "DIFFERENCE AS EXPECTED" in result.stdout


BAD = {
    "passed.json": ["verdict PASS, not FAIL", "check rtl is pass, not fail", "registers item is pass, not fail"],
    "other.json": ["registers that differ: u_reg_file.resp_rdata[4], u_reg_file.resp_rdata[5]; "
                   "expected u_reg_file.resp_rdata[4], u_reg_file.resp_rdata[6]"],
    "outputs.json": ["item outputs is fail: 68 of 69 outputs proved equal to the RTL; reg_rdata[6] differs"],
    "truncated.json": ["registers item lists its registers only in part"],
    "no_partner.json": ["u_reg_file.phase_alarm is not among the registers without a partner"],
    "unreadable.json": ["unreadable.json"],
    "missing.json": ["missing.json"],
}


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_report(name):
    result = run(name)
    assert result.returncode == 1, result.stdout
    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS ")]
    assert len(misses) == len(BAD[name]), result.stdout
    for miss, expected in zip(misses, BAD[name]):
        assert expected in miss
    assert "DIFFERENCE NOT SHOWN" in result.stdout


def test_wrong_check():
    result = run("differ.json", "--check", "equiv")
    assert result.returncode == 1
    assert "MISS no check equiv in the report" in result.stdout

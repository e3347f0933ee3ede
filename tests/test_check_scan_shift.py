"""The scan shift check passes a stitched stand-in netlist and fails on broken chains.

The committed broken netlist has one scan data pin on a functional net and one
scan enable tied low, and the test makes a third copy with two scan inputs
swapped, so a fault is seen both where the trace breaks and where only the
simulation shows it.
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_scan_shift"
CHECK = ROOT / "scripts" / "check_scan_shift.py"


def run(tmp_path, netlist):
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--out", str(tmp_path / "work")],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def rows(stdout):
    table = {}
    for line in stdout.splitlines():
        words = line.split()
        if len(words) >= 7 and words[0].isdigit():
            table[int(words[0])] = line
    return table


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(CASE / "make_cases.py"), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_stitched_chains_pass(tmp_path):
    result = run(tmp_path, CASE / "good.v")
    assert result.returncode == 0
    assert "scan shift check: PASS" in result.stdout
    table = rows(result.stdout)
    assert len(table) == 9
    for index, line in table.items():
        assert line.split()[2] == line.split()[3] == str(3 + index)


def test_broken_chains_fail(tmp_path):
    result = run(tmp_path, CASE / "bad.v")
    assert result.returncode == 1
    table = rows(result.stdout)
    assert "dead end after chain4_flop1" in table[4]
    assert "pattern never came out" in table[6]
    assert table[6].split()[2] == "9"
    assert table[5].endswith("ok")
    assert "not on a chain: chain4_flop2" in result.stdout
    assert "not on a chain: spare_r0c0_dff1" in result.stdout
    assert "not on a chain: spare_r0c0_dff0" not in result.stdout
    assert "not on a chain: u_idle_q" in result.stdout
    assert "tied off, clock tied and output open: u_moved_q" in result.stdout


def test_swapped_inputs_fail(tmp_path):
    text = (CASE / "good.v").read_text()
    text = text.replace(".A(scan_in[1])", ".A(scan_in[@])").replace(".A(scan_in[2])", ".A(scan_in[1])")
    text = text.replace(".A(scan_in[@])", ".A(scan_in[2])")
    swapped = tmp_path / "swapped.v"
    swapped.write_text(text)
    result = run(tmp_path, swapped)
    assert result.returncode == 1
    table = rows(result.stdout)
    assert "ends on scan_out[2]" in table[1]
    assert "ends on scan_out[1]" in table[2]
    assert table[0].endswith("ok")

"""The clock trunk check passes a compliant hand-made tree and reports each fault of its broken copy."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_clock_nets"
CHECK = ROOT / "scripts" / "check_clock_nets.py"


def run(tmp_path, name):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(CASE / f"{name}.def"),
                             "--report", str(tmp_path / "clock_nets.txt")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_cases_are_current():
    result = subprocess.run([sys.executable, str(CASE / "make_cases.py"), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_good_tree_passes(tmp_path):
    result = run(tmp_path, "good")
    assert result.returncode == 0
    assert "clock trunk check: PASS" in result.stdout
    report = (tmp_path / "clock_nets.txt").read_text().splitlines()
    assert any(line.startswith("clk_trunk\ttrunk\tMetal5\t\t0.400") for line in report)
    assert any(line.startswith("clk_trunk\tstub\tMetal2") for line in report)

    # Spacing: the Metal5 signal wire at exactly double spacing passes, and the Metal4 one at single
    # spacing lies beside the one pin access piece under double spacing
    spacing = [line.split("\t") for line in (tmp_path / "clock_nets_spacing.txt").read_text().splitlines()]
    columns = spacing[0]
    rows = [dict(zip(columns, row)) for row in spacing[1:]]
    wire = [r for r in rows if r["layer"] == "Metal5" and r["kind"] == "wire" and r["x0"] == "25.000"]
    assert [(r["distance_um"], r["neighbour"], r["verdict"]) for r in wire] == [("0.420", "net sig_m5 wire", "ok")]
    assert not any(r["verdict"].startswith("spacing") for r in rows)
    lines = result.stdout.splitlines()
    table = lines[lines.index("  pin access, wholly within 3 um of a pin of a cell on the net, may be closer") + 2:]
    below = [int(line.split()[-1]) for line in table if line.startswith("    all ")]
    assert below == [1, 0]
    close = [line for line in lines if line.startswith("  close at pin")]
    assert close == ["  close at pin clkbuf_left/A: clk_trunk wire Metal4 (61.00 50.50) to (62.90 50.50): "
                     "spacing 0.210 um to net sig_m4 wire, below 0.420 um"]
    assert "0 pieces below double spacing" in result.stdout


def test_bad_tree_fails(tmp_path):
    result = run(tmp_path, "bad")
    assert result.returncode == 1
    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
    expected = [
        "clk_trunk trunk (80.00 56.00) to (141.00 56.00): narrow: 0.200 um below 0.400",
        "clk_trunk lower (80.00 56.00) to (90.00 56.00): layer: Metal2 10.00 um",
        "core_clk lower (0.36 50.00) to (21.00 50.00): layer: Metal3 20.64 um",
        "reg_clk lower (165.00 0.36) to (165.00 16.00): layer: Metal2 15.64 um",
        "rule clock_wide spacing on Metal4: 0.3 below 0.420 um",
        "clk_trunk wire Metal5 (25.00 56.00) to (80.00 56.00): spacing 0.210 um to net sig_m5 wire, below 0.420 um",
        "clk_trunk wire Metal4 (101.00 56.00) to (101.00 32.00): spacing 0.300 um to supply VDD stripe, "
        "below 0.420 um",
    ]
    for text in expected:
        assert any(text in line for line in misses), text
    assert not any("clk_left" in line or "din" in line or "sig_m4" in line for line in misses)
    assert len([line for line in misses if ": spacing " in line]) == 2
    assert "clock trunk check: FAIL (5 segments outside the rule, 2 pieces below double spacing)" in result.stdout

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "unit_cells.py"
CASES = ROOT / "tests" / "cases" / "unit_cells"


def run(case):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case)], capture_output=True, text=True)


def test_copies_add_up_without_buffers_ties_or_macros():
    result = run("good.txt")
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines()[1:]}
    assert rows["cfr_bank_mem"][:2] == ["6", "4"]
    assert rows["cfr_top"][:2] == ["3", "1"]
    assert rows["total"][:2] == ["9", "5"]


def test_module_without_cells_fails():
    result = run("bad.txt")
    assert result.returncode != 0
    assert "lists no cells" in result.stderr

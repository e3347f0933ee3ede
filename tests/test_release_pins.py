"""The port list of a layout comes out as one place_pin command a port, and a port with two shapes, no port or no DEF fails."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "release_pins"
SCRIPT = ROOT / "scripts" / "release_pins.tcl"


def run(tmp_path, definition):
    out = tmp_path / "pins.tcl"
    env = dict(os.environ, PINS_DEF=str(definition), PINS_OUT=str(out), PINS_HEADER="# the pins of good.def")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(SCRIPT)], capture_output=True, text=True,
                            cwd=ROOT, env=env)
    print(result.stdout, result.stderr)
    return result, out


def test_ports_written_sorted_without_supplies(tmp_path):
    result, out = run(tmp_path, CASE / "good.def")
    assert result.returncode == 0
    assert out.read_text() == (CASE / "good.tcl").read_text()


def test_port_with_two_shapes_fails(tmp_path):
    result, out = run(tmp_path, CASE / "two_shapes.def")
    assert result.returncode != 0
    assert "frm_last has 2 shapes" in result.stdout + result.stderr
    assert not out.exists()


def test_layout_without_ports_fails(tmp_path):
    bare = tmp_path / "bare.def"
    text = (CASE / "good.def").read_text()
    start = text.index("PINS 3")
    bare.write_text(text[:start] + text[text.index("END PINS") + len("END PINS\n"):].replace(
        "( PIN mod_valid ) ", "").replace("( PIN frm_last ) ", "").replace("( PIN VDD ) ", ""))
    result, out = run(tmp_path, bare)
    assert result.returncode != 0
    assert not out.exists()


def test_missing_layout_fails(tmp_path):
    result, out = run(tmp_path, tmp_path / "absent.def")
    assert result.returncode != 0
    assert not out.exists()

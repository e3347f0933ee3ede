"""The view comparison holds a view to the flat figures within its tolerances and fails on anything it
can't read, and the margin step moves exactly the checks that the comparison names."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COMPARE = ROOT / "scripts" / "view_timing.py"
MARGIN = ROOT / "scripts" / "view_margin.py"
LIBRARY = ROOT / "tests" / "cases" / "view_timing" / "view.lib"

FLAT = {
    ("bare", "data_in", "setup_slack"): 3.0,
    ("bare", "data_in", "hold_slack"): 0.2,
    ("bare", "reset_n", "setup_slack"): 7.5,
    ("bare", "reset_n", "hold_slack"): None,
    ("bare", "data_out", "late_arrival"): 1.8,
    ("bare", "data_out", "early_arrival"): 1.7,
}
FLAT.update({("derated",) + key[1:]: value for key, value in FLAT.items()})


def write(path, figures):
    lines = [f"{setting}\t{port}\t{figure}\t{'-' if value is None else f'{value:.4f}'}"
             for (setting, port, figure), value in figures.items()]
    path.write_text("\n".join(lines) + "\n")
    return path


def compare(tmp_path, view, flat=FLAT):
    view_file = write(tmp_path / "view.tsv", view)
    bare = write(tmp_path / "flat_bare.tsv", {key: value for key, value in flat.items() if key[0] == "bare"})
    derated = write(tmp_path / "flat_derated.tsv", {key: value for key, value in flat.items() if key[0] == "derated"})
    return subprocess.run([sys.executable, str(COMPARE), "--view", str(view_file), "--flat", str(bare),
                           "--flat", str(derated), "--name", "probe", "--table", str(tmp_path / "ports.tsv")],
                          capture_output=True, text=True)


def moved(key, amount):
    view = dict(FLAT)
    view[key] = FLAT[key] + amount
    return view


def test_equal_figures_pass(tmp_path):
    result = compare(tmp_path, FLAT)
    assert result.returncode == 0, result.stdout
    assert "VIEW TIMING CHECK PASSED" in result.stdout
    assert "10 figures compared" in result.stdout


def test_optimistic_setup_beyond_10_ps_fails(tmp_path):
    assert compare(tmp_path, moved(("bare", "data_in", "setup_slack"), 0.009)).returncode == 0
    result = compare(tmp_path, moved(("bare", "data_in", "setup_slack"), 0.011))
    assert result.returncode == 1
    assert "bare data_in setup_slack: view 3.0110, flat 3.0000 ns, optimistic by 11.0 ps" in result.stdout


def test_pessimistic_beyond_50_ps_fails(tmp_path):
    assert compare(tmp_path, moved(("bare", "data_out", "late_arrival"), 0.049)).returncode == 0
    result = compare(tmp_path, moved(("bare", "data_out", "late_arrival"), 0.051))
    assert result.returncode == 1
    assert "pessimistic by 51.0 ps" in result.stdout


def test_early_arrival_later_than_flat_is_optimistic(tmp_path):
    result = compare(tmp_path, moved(("bare", "data_out", "early_arrival"), 0.011))
    assert result.returncode == 1
    assert "early_arrival: view 1.7110, flat 1.7000 ns, optimistic by 11.0 ps" in result.stdout


def test_derated_optimism_fails(tmp_path):
    result = compare(tmp_path, moved(("derated", "data_in", "hold_slack"), 0.011))
    assert result.returncode == 1
    assert "derated data_in hold_slack" in result.stdout


def test_path_on_one_side_only_fails(tmp_path):
    view = dict(FLAT)
    view[("bare", "reset_n", "hold_slack")] = 0.3
    result = compare(tmp_path, view)
    assert result.returncode == 1
    assert "only the view has a path" in result.stdout


def test_missing_figure_fails(tmp_path):
    view = dict(FLAT)
    del view[("derated", "data_out", "late_arrival")]
    result = compare(tmp_path, view)
    assert result.returncode == 1
    assert "figures differ between the sides" in result.stdout


def test_unreadable_line_fails(tmp_path):
    view_file = write(tmp_path / "view.tsv", FLAT)
    view_file.write_text(view_file.read_text() + "bare\tspare_in\tsetup_slack\tfast\n")
    result = subprocess.run([sys.executable, str(COMPARE), "--view", str(view_file), "--flat", str(view_file),
                             "--name", "probe", "--table", str(tmp_path / "ports.tsv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "is not a number" in result.stdout


def test_empty_file_fails(tmp_path):
    empty = tmp_path / "empty.tsv"
    empty.write_text("")
    result = subprocess.run([sys.executable, str(COMPARE), "--view", str(empty), "--flat", str(empty),
                             "--name", "probe", "--table", str(tmp_path / "ports.tsv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no figures" in result.stdout


def margin(tmp_path, *extra):
    out = tmp_path / "margined.lib"
    result = subprocess.run([sys.executable, str(MARGIN), "--lib", str(LIBRARY), "--out", str(out), *extra],
                            capture_output=True, text=True)
    return result, out


def tables(text, port, kind):
    pin = text[text.index(f'pin("{port}")'):]
    pin = pin[:pin.index("    pin(", 10)] if "    pin(" in pin[10:] else pin
    groups = re.findall(r"timing_type : (\w+);(.*?)\n      \}", pin, re.S)
    return [re.findall(r"-?\d+\.\d+", body) for name, body in groups if name == kind]


def test_margin_moves_only_the_named_check(tmp_path):
    view = write(tmp_path / "view.tsv", moved(("bare", "data_in", "setup_slack"), 0.0123))
    flat = write(tmp_path / "flat.tsv", FLAT)
    result, out = margin(tmp_path, "--view", str(view), "--flat", str(flat))
    assert result.returncode == 0, result.stdout
    assert "margin +13 ps on data_in setup (1 check groups" in result.stdout
    before = LIBRARY.read_text()
    after = out.read_text()
    old = [float(value) for value in tables(before, "data_in", "setup_rising")[0]]
    new = [float(value) for value in tables(after, "data_in", "setup_rising")[0]]
    assert new == [round(value + 0.013, 5) for value in old]
    assert tables(before, "data_in", "hold_rising") == tables(after, "data_in", "hold_rising")
    assert before.split('pin("data_out")')[1] == after.split('pin("data_out")')[1]


def test_margin_takes_the_worse_setting(tmp_path):
    view = moved(("bare", "reset_n", "setup_slack"), 0.002)
    view[("derated", "reset_n", "setup_slack")] += 0.0071
    result, _ = margin(tmp_path, "--view", str(write(tmp_path / "view.tsv", view)),
                       "--flat", str(write(tmp_path / "flat.tsv", FLAT)))
    assert result.returncode == 0, result.stdout
    assert "margin +8 ps on reset_n setup (1 check groups, optimistic by 7.1 ps)" in result.stdout


def test_margin_below_threshold_leaves_the_view(tmp_path):
    view = write(tmp_path / "view.tsv", moved(("bare", "data_in", "hold_slack"), 0.0009))
    result, out = margin(tmp_path, "--view", str(view), "--flat", str(write(tmp_path / "flat.tsv", FLAT)))
    assert result.returncode == 0
    assert "0 ports with margin" in result.stdout
    assert out.read_text() == LIBRARY.read_text()


def test_margin_on_a_pin_without_the_check_fails(tmp_path):
    result, out = margin(tmp_path, "--shift", "reset_n", "hold_slack", "0.1")
    assert result.returncode == 1
    assert "VIEW MARGIN FAILED: pin reset_n has no hold check" in result.stdout
    assert not out.exists()


def test_margin_on_an_unknown_pin_fails(tmp_path):
    result, _ = margin(tmp_path, "--shift", "data_inx", "setup_slack", "0.1")
    assert result.returncode == 1
    assert "no pin data_inx" in result.stdout

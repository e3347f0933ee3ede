"""The view comparison holds a view to the flat figures within its tolerances and fails on anything it
can't read, and the margin step moves exactly the checks that the measured causes call for."""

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


# Causes as the block gives them, with the aging in the tables and as a derate
TABLES = {
    ("check", "data_in", "setup_slack"): 3.0,
    ("check", "data_in", "hold_slack"): 0.2,
    ("check", "reset_n", "setup_slack"): 7.5,
    ("latency", "reset_n", "setup_slack"): 0.1803,
    ("check", "reset_n", "hold_slack"): None,
}
DERATE = dict(TABLES)
DERATE[("check", "data_in", "setup_slack")] = 2.9927
DERATE[("check", "data_in", "hold_slack")] = 0.2051
DERATE[("check", "reset_n", "setup_slack")] = 7.5040


def margin(tmp_path, *extra, tables=None, derate=None):
    out = tmp_path / "margined.lib"
    table = tmp_path / "margins.tsv"
    causes = []
    if tables is not None:
        causes += ["--causes", str(write(tmp_path / "tables.tsv", tables))]
    if derate is not None:
        causes += ["--aging-as-derate", str(write(tmp_path / "derate.tsv", derate))]
    result = subprocess.run([sys.executable, str(MARGIN), "--lib", str(LIBRARY), "--out", str(out), "--table", str(table),
                             "--name", "probe_slow", *causes, *extra], capture_output=True, text=True)
    return result, out


def tables(text, port, kind):
    pin = text[text.index(f'pin("{port}")'):]
    pin = pin[:pin.index("    pin(", 10)] if "    pin(" in pin[10:] else pin
    groups = re.findall(r"timing_type : (\w+);(.*?)\n      \}", pin, re.S)
    return [re.findall(r"-?\d+\.\d+", body) for name, body in groups if name == kind]


def moved_by(before, after, port, kind):
    old = [float(value) for value in tables(before, port, kind)[0]]
    new = [float(value) for value in tables(after, port, kind)[0]]
    return {round(b - a, 6) for a, b in zip(old, new)}


def test_margins_follow_their_causes(tmp_path):
    result, out = margin(tmp_path, tables=TABLES, derate=DERATE)
    assert result.returncode == 0, result.stdout
    assert "margin +189 ps on reset_n setup (1 check groups: latency +181 ps, aging +8 ps)" in result.stdout
    assert "margin +8 ps on every input check (3 checks: aging, largest gain 7.3 ps at data_in setup)" in result.stdout
    before, after = LIBRARY.read_text(), out.read_text()
    assert moved_by(before, after, "data_in", "setup_rising") == {0.008}
    assert moved_by(before, after, "data_in", "hold_rising") == {0.008}
    assert moved_by(before, after, "reset_n", "recovery_rising") == {0.189}
    assert before.split('pin("data_out")')[1] == after.split('pin("data_out")')[1]
    rows = (tmp_path / "margins.tsv").read_text().splitlines()
    assert rows[1:] == [
        "probe_slow\treset_n\tsetup\t181\tclock latency that the port's bound ignores\t180.3",
        "probe_slow\tevery input\tsetup and hold\t8\taging in the delay tables against aging as a derate\t7.3",
    ]


def test_no_aging_margin_where_the_sides_agree(tmp_path):
    result, out = margin(tmp_path, tables=TABLES, derate=TABLES)
    assert result.returncode == 0, result.stdout
    assert "margin +181 ps on reset_n setup (1 check groups: latency +181 ps)" in result.stdout
    assert "no aging margin (largest gain 0.0 ps)" in result.stdout
    before, after = LIBRARY.read_text(), out.read_text()
    assert tables(before, "data_in", "setup_rising") == tables(after, "data_in", "setup_rising")
    assert moved_by(before, after, "reset_n", "recovery_rising") == {0.181}


def test_a_pessimistic_aging_side_gives_no_margin(tmp_path):
    derate = {key: value if value is None or key[0] == "latency" else value + 0.002 for key, value in TABLES.items()}
    result, out = margin(tmp_path, tables=TABLES, derate=derate)
    assert result.returncode == 0, result.stdout
    assert "no aging margin" in result.stdout
    assert tables(LIBRARY.read_text(), "data_in", "hold_rising") == tables(out.read_text(), "data_in", "hold_rising")


def test_the_comparison_is_not_read(tmp_path):
    view = write(tmp_path / "view.tsv", moved(("bare", "data_in", "setup_slack"), 0.0123))
    result, out = margin(tmp_path, "--view", str(view), "--flat", str(write(tmp_path / "flat.tsv", FLAT)))
    assert result.returncode != 0
    assert not out.exists()


def test_causes_need_both_aging_sides(tmp_path):
    result, out = margin(tmp_path, tables=TABLES)
    assert result.returncode == 1
    assert "VIEW MARGIN FAILED: --causes and --aging-as-derate go together" in result.stdout
    assert not out.exists()


def test_aging_sides_with_different_checks_fail(tmp_path):
    derate = dict(DERATE)
    del derate[("check", "data_in", "hold_slack")]
    result, out = margin(tmp_path, tables=TABLES, derate=derate)
    assert result.returncode == 1
    assert "the aging sides hold different checks, first data_in hold_slack" in result.stdout
    assert not out.exists()


def test_a_path_on_one_aging_side_only_fails(tmp_path):
    derate = dict(DERATE)
    derate[("check", "reset_n", "hold_slack")] = 0.4
    result, _ = margin(tmp_path, tables=TABLES, derate=derate)
    assert result.returncode == 1
    assert "reset_n hold_slack: only one aging side has a path" in result.stdout


def test_unreadable_cause_line_fails(tmp_path):
    causes = write(tmp_path / "tables.tsv", TABLES)
    causes.write_text(causes.read_text() + "latency\tscan_in\tsetup_slack\tlate\n")
    result = subprocess.run([sys.executable, str(MARGIN), "--lib", str(LIBRARY), "--out", str(tmp_path / "out.lib"),
                             "--causes", str(causes), "--aging-as-derate", str(causes)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "is not a number" in result.stdout


def test_negative_latency_fails(tmp_path):
    causes = dict(TABLES)
    causes[("latency", "reset_n", "setup_slack")] = -0.01
    result, _ = margin(tmp_path, tables=causes, derate=causes)
    assert result.returncode == 1
    assert "latency of reset_n is -0.0100" in result.stdout


def test_causes_without_a_check_fail(tmp_path):
    causes = {("latency", "reset_n", "setup_slack"): 0.1}
    result, _ = margin(tmp_path, tables=causes, derate=causes)
    assert result.returncode == 1
    assert "no input check" in result.stdout


def test_missing_causes_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(MARGIN), "--lib", str(LIBRARY), "--out", str(tmp_path / "out.lib"),
                             "--causes", str(tmp_path / "none.tsv"), "--aging-as-derate", str(tmp_path / "none.tsv")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "VIEW MARGIN FAILED" in result.stdout


def test_latency_on_a_pin_without_the_check_fails(tmp_path):
    causes = dict(TABLES)
    causes[("latency", "data_out", "setup_slack")] = 0.1
    result, out = margin(tmp_path, tables=causes, derate=causes)
    assert result.returncode == 1
    assert "VIEW MARGIN FAILED: pin data_out has no setup check" in result.stdout
    assert not out.exists()


def test_probe_moves_only_the_named_check(tmp_path):
    result, out = margin(tmp_path, "--shift", "data_in", "setup_slack", "-0.1")
    assert result.returncode == 0, result.stdout
    assert "margin -100 ps on data_in setup (1 check groups: probe -100 ps)" in result.stdout
    before, after = LIBRARY.read_text(), out.read_text()
    assert moved_by(before, after, "data_in", "setup_rising") == {-0.1}
    assert tables(before, "data_in", "hold_rising") == tables(after, "data_in", "hold_rising")
    assert before.split('pin("reset_n")')[1] == after.split('pin("reset_n")')[1]


def test_probe_adds_to_the_margin_of_its_causes(tmp_path):
    result, out = margin(tmp_path, "--shift", "reset_n", "setup_slack", "0.1", tables=TABLES, derate=DERATE)
    assert result.returncode == 0, result.stdout
    assert "margin +289 ps on reset_n setup (1 check groups: latency +181 ps, aging +8 ps, probe +100 ps)" in result.stdout
    assert moved_by(LIBRARY.read_text(), out.read_text(), "reset_n", "recovery_rising") == {0.289}


def test_margin_on_a_pin_without_the_check_fails(tmp_path):
    result, out = margin(tmp_path, "--shift", "reset_n", "hold_slack", "0.1")
    assert result.returncode == 1
    assert "VIEW MARGIN FAILED: pin reset_n has no hold check" in result.stdout
    assert not out.exists()


def test_margin_on_an_unknown_pin_fails(tmp_path):
    result, _ = margin(tmp_path, "--shift", "data_inx", "setup_slack", "0.1")
    assert result.returncode == 1
    assert "no pin data_inx" in result.stdout

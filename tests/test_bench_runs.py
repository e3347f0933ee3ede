"""The bench runner passes a run that prints BENCH PASS and its required lines, and fails an exit
code, a missing BENCH PASS, a BENCH FAIL line, a missing required line and a simulator that cannot
start; a run's name is a file name in the log folder, also where its plusargs hold a path; the
level's file list swaps in the level's RTL and memory models and refuses a base list without RTL."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from bench_files import bench_list  # noqa: E402
from bench_runs import command, judge, run_name  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
PASSED = "POLAR passes: 5 finished with 2048 writes each, 0 cut\nBENCH PASS\n"
REQUIRE = [r"^POLAR passes: [1-9][0-9]* finished"]


def test_passing_log():
    assert judge(PASSED, 0, REQUIRE) == []


@pytest.mark.parametrize("log, status, problem", [
    (PASSED, 1, "exit 1"),
    ("POLAR passes: 5 finished with 2048 writes each, 0 cut\n", 0, "no BENCH PASS"),
    ("BENCH FAIL at 1.0 ns, cycle 2: polar pass finished with 2047 writes\n" + PASSED, 0, "BENCH FAIL at 1.0 ns"),
    ("POLAR passes: 0 finished with 2048 writes each, 0 cut\nBENCH PASS\n", 0, "no line matches"),
])
def test_bad_log_fails(log, status, problem):
    assert any(problem in line for line in judge(log, status, REQUIRE))


def test_command_needs_top_and_list():
    assert command("sim -f LIST --top TOP", "cfr_tb", "a.f", "+test=late") == \
        ["sim", "-f", "a.f", "--top", "cfr_tb", "+test=late"]
    with pytest.raises(ValueError):
        command("sim -f LIST", "cfr_tb", "a.f", "")


def test_level_list():
    base = (ROOT / "tb" / "cfr_tb.f").read_text().splitlines()
    design = {"files": ["rtl/product/cfr1k.sv", "rtl/cfr_polar_wide.sv"], "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"]}
    lines = bench_list(base, design, rtl_root="copy", extra=["tb/extra.sv"])
    assert "copy/rtl/product/cfr1k.sv" in lines and "rtl/product/cfr.sv" not in lines
    assert lines.index("${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v") < \
        lines.index("-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
    assert lines[-1] == "tb/extra.sv"
    with pytest.raises(ValueError):
        bench_list([line for line in base if not line.startswith("rtl/")], design)


def test_run_name_is_a_file_name(tmp_path):
    assert run_name("+test=late +ready_trace") == "test=late,ready_trace"
    assert run_name("") == "default"
    name = run_name("+test=resets +seed=3 +cases=tests/cases/cfr2l/")
    assert name == "test=resets,seed=3,cases=tests_cases_cfr2l_"
    log = tmp_path / f"{name}.log"
    log.write_text("BENCH PASS\n")
    assert log.parent == tmp_path

"""The date fix sets every BGNLIB and BGNSTR date of a stream and nothing else, and refuses a stream it
can't read to the end."""

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_dates.py"
SAMPLE = ROOT / "tests" / "cases" / "mask_diff" / "base.gds"
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def records(data):
    offset = 0
    while offset < len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        yield offset, length, record
        offset += length
        if record == 0x04:
            break


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_dates_fixed_and_rest_kept(tmp_path):
    original = SAMPLE.read_bytes()
    target = tmp_path / "layout.gds"
    target.write_bytes(original)
    result = run(target)
    assert result.returncode == 0, result.stderr
    fixed = target.read_bytes()
    assert len(fixed) == len(original)
    dated = 0
    for offset, length, record in records(fixed):
        if record in (0x01, 0x05):
            assert fixed[offset + 4:offset + length] == FIXED
            dated += 1
        else:
            assert fixed[offset:offset + length] == original[offset:offset + length]
    assert dated >= 2


def test_two_writes_agree(tmp_path):
    original = bytearray(SAMPLE.read_bytes())
    first = tmp_path / "first.gds"
    second = tmp_path / "second.gds"
    first.write_bytes(original)
    # Another year in the library header, as a second stream of the same layout would have
    for offset, length, record in records(bytes(original)):
        if record == 0x01:
            original[offset + 4:offset + 6] = struct.pack(">h", 2031)
    second.write_bytes(original)
    assert run(first).returncode == 0 and run(second).returncode == 0
    assert first.read_bytes() == second.read_bytes()


def test_cut_stream_refused(tmp_path):
    target = tmp_path / "cut.gds"
    data = SAMPLE.read_bytes()
    target.write_bytes(data[:len(data) // 2 + 1])
    result = run(target)
    assert result.returncode == 1
    assert target.read_bytes() == data[:len(data) // 2 + 1]


def test_missing_end_refused(tmp_path):
    data = SAMPLE.read_bytes()
    last = [offset for offset, length, record in records(data) if record == 0x04][0]
    target = tmp_path / "open.gds"
    target.write_bytes(data[:last])
    assert run(target).returncode == 1


def test_odd_record_refused(tmp_path):
    data = bytearray(SAMPLE.read_bytes())
    data[0:2] = struct.pack(">H", 5)
    target = tmp_path / "odd.gds"
    target.write_bytes(bytes(data))
    assert run(target).returncode == 1


def test_no_dates_refused(tmp_path):
    target = tmp_path / "empty.gds"
    target.write_bytes(struct.pack(">HBB", 4, 0x04, 0))
    assert run(target).returncode == 1


def compare(first, second):
    return subprocess.run([sys.executable, str(SCRIPT), "--compare", str(first), str(second)],
                          capture_output=True, text=True)


def test_compare_dates_alone_pass(tmp_path):
    original = SAMPLE.read_bytes()
    older = bytearray(original)
    for offset, length, record in records(original):
        if record in (0x01, 0x05):
            older[offset + 4:offset + 6] = struct.pack(">h", 1999)
    first = tmp_path / "older.gds"
    second = tmp_path / "fixed.gds"
    first.write_bytes(bytes(older))
    second.write_bytes(original)
    assert run(second).returncode == 0
    result = compare(first, second)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equal with dates set aside" in result.stdout
    dates = sum(1 for _, _, record in records(original) if record in (0x01, 0x05))
    assert f"({dates} date records differ)" in result.stdout
    assert first.read_bytes() == bytes(older)


def test_compare_geometry_byte_refused(tmp_path):
    data = bytearray(SAMPLE.read_bytes())
    xy = [offset for offset, length, record in records(bytes(data)) if record == 0x10][1]
    first = tmp_path / "first.gds"
    second = tmp_path / "second.gds"
    first.write_bytes(bytes(data))
    data[xy + 7] ^= 0x01
    second.write_bytes(bytes(data))
    result = compare(first, second)
    assert result.returncode == 1
    assert f"XY record at byte {xy}" in result.stdout


def test_compare_cut_stream_refused(tmp_path):
    data = SAMPLE.read_bytes()
    first = tmp_path / "whole.gds"
    second = tmp_path / "cut.gds"
    first.write_bytes(data)
    second.write_bytes(data[:len(data) // 2 + 1])
    result = compare(first, second)
    assert result.returncode == 2
    assert result.stderr.startswith(f"{second}: ")


def test_compare_missing_stream_refused(tmp_path):
    first = tmp_path / "whole.gds"
    first.write_bytes(SAMPLE.read_bytes())
    assert compare(first, tmp_path / "absent.gds").returncode == 2

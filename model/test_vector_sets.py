# The products' vector sets against each other
import shutil

import pytest

import gen_cases

ONE_LANE = gen_cases.FOLDERS["cfr"]
TWO_LANE = gen_cases.FOLDERS["cfr2l"]
TABLES = ("twiddle.hex", "classes.hex")
# Files of a case that follow from the iteration count it runs
RUN_FILES = ("expected.hex", "steps.hex", "trace")


def case_folders(root):
    return {path.parent.name: path.parent for path in root.glob("*/config.hex")}


def iterations_written(folder):
    return int((folder / "config.hex").read_text().split()[0], 16) & 0xFF


def case_files(folder):
    return {str(path.relative_to(folder)): path.read_bytes() for path in folder.rglob("*") if path.is_file()}


def set_differences(one_lane, two_lane, limit):
    """What differs between the sets, leaving out the run files of cases written above limit iterations."""
    problems = []
    ones = case_folders(one_lane)
    twos = case_folders(two_lane)
    for name in sorted({case.name for case in gen_cases.CASES} | ones.keys() | twos.keys()):
        if name not in ones or name not in twos:
            where = " and ".join(label for label, cases in (("one-lane", ones), ("two-lane", twos)) if name not in cases)
            problems.append(f"{name}: missing from the {where} set")
    for name in TABLES:
        if not (one_lane / name).is_file() or not (two_lane / name).is_file():
            problems.append(f"{name}: missing")
        elif (one_lane / name).read_bytes() != (two_lane / name).read_bytes():
            problems.append(f"{name}: differs")

    for name in sorted(ones.keys() & twos.keys()):
        first = case_files(ones[name])
        second = case_files(twos[name])
        longer = iterations_written(ones[name]) > limit
        for path in sorted(first.keys() | second.keys()):
            if longer and path.split("/")[0] in RUN_FILES and path in first and path in second:
                continue
            if first.get(path) != second.get(path):
                problems.append(f"{name}/{path}: " + ("differs" if path in first and path in second else "missing"))
    return problems


@pytest.fixture(scope="module")
def limit():
    return gen_cases.product_constants()[1]


def test_sets_agree(limit):
    assert set_differences(ONE_LANE, TWO_LANE, limit) == []


def test_only_saturate_runs_longer(limit):
    longer = sorted(name for name, folder in case_folders(ONE_LANE).items() if iterations_written(folder) > limit)
    assert longer == ["saturate"]
    assert (ONE_LANE / "saturate/expected.hex").read_bytes() != (TWO_LANE / "saturate/expected.hex").read_bytes()


# Bad inputs

def copy_set(source, target):
    target.mkdir()
    for name in TABLES:
        shutil.copy(source / name, target / name)
    for name, folder in case_folders(source).items():
        shutil.copytree(folder, target / name)
    return target


def change_sample(path, line=100):
    lines = path.read_text().splitlines(keepends=True)
    lines[line] = f"{int(lines[line], 16) ^ 1:08x}\n"
    path.write_text("".join(lines))


@pytest.fixture
def sets(tmp_path):
    return copy_set(ONE_LANE, tmp_path / "one"), copy_set(TWO_LANE, tmp_path / "two")


def test_copies_agree(sets, limit):
    assert set_differences(*sets, limit) == []


@pytest.mark.parametrize("side,change", [
    (1, lambda root: change_sample(root / "short/expected.hex")),
    (0, lambda root: change_sample(root / "workload/expected.hex", 4000)),
    (1, lambda root: change_sample(root / "floor/steps.hex", 0)),
    (1, lambda root: change_sample(root / "none/points.hex")),
    (1, lambda root: change_sample(root / "saturate/points.hex")),
    (0, lambda root: change_sample(root / "saturate/config.hex", 1)),
    (1, lambda root: change_sample(root / "short/trace/load.hex")),
    (1, lambda root: change_sample(root / "twiddle.hex")),
    (1, lambda root: shutil.rmtree(root / "floor")),
    (0, lambda root: shutil.rmtree(root / "none")),
    (1, lambda root: (root / "workload/steps.hex").unlink()),
    (1, lambda root: (root / "classes.hex").unlink()),
])
def test_difference_found(sets, limit, side, change):
    change(sets[side])
    assert set_differences(*sets, limit) != []


def test_missing_set_found(tmp_path, limit):
    assert set_differences(ONE_LANE, tmp_path / "absent", limit) != []


def test_saturate_samples_may_differ(sets, limit):
    change_sample(sets[1] / "saturate/expected.hex")
    change_sample(sets[1] / "saturate/steps.hex", 0)
    assert set_differences(*sets, limit) == []

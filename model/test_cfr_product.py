# Tests of the product constants
import pytest

import cfr_product
from cfr_product import PRODUCTS, iteration_max, parse_constants


def test_strobe_period():
    assert cfr_product.STROBE_CYCLES == 691200


def test_iteration_rule():
    assert iteration_max(7325) == 93
    assert iteration_max(8349) == 82

    # edges of the two-lane step
    budget = 691200 - 520 - 3126 - 1937 - 50
    assert iteration_max(budget // 93) == 93
    assert iteration_max(budget // 93 + 1) == 92


def test_products_follow_rule():
    for product in PRODUCTS.values():
        rule = iteration_max(product.period)
        if product.frozen:
            assert product.iter_max <= rule
        else:
            assert product.iter_max == rule
    assert PRODUCTS["cfr"].iter_max == 81 and iteration_max(PRODUCTS["cfr"].period) == 82
    assert PRODUCTS["cfr2l"].iter_max == 93
    assert PRODUCTS["cfr1k"].iter_max == PRODUCTS["cfr"].iter_max


@pytest.mark.parametrize("name", sorted(PRODUCTS))
def test_product_files(name):
    product = PRODUCTS[name]
    constants = cfr_product.read_constants(product.path)
    assert constants == {"CLIP_LANES": product.lanes, "ITER_MAX": product.iter_max}


def test_every_product_file_listed():
    files = sorted(path.stem for path in cfr_product.PRODUCT_DIR.glob("*.sv"))
    assert files == sorted(PRODUCTS)


GOOD = ("package cfr_product_pkg;\n"
        "  localparam int CLIP_LANES = 2;\n"
        "  // ITER_MAX = 92 before the period was measured\n"
        "  localparam int ITER_MAX = 93;\n"
        "  localparam logic [3:0] METAL_REV = 4'd1;\n"
        "endpackage\n")


def test_parse_constants():
    assert parse_constants(GOOD) == {"CLIP_LANES": 2, "ITER_MAX": 93}


@pytest.mark.parametrize("text", [
    GOOD.replace("  localparam int ITER_MAX = 93;\n", ""),
    GOOD.replace("  localparam int CLIP_LANES = 2;\n", ""),
    GOOD.replace("= 93;", "= (CLIP_LANES == 1) ? 81 : 93;"),
    GOOD.replace("= 93;", "= 93"),
    GOOD.replace("= 93;", "= 32'd93;"),
    GOOD.replace("localparam int ITER_MAX", "localparam logic [7:0] ITER_MAX"),
    GOOD + "  localparam int CLIP_LANES = 1;\n",
    "",
])
def test_parse_constants_rejects(text):
    with pytest.raises(ValueError):
        parse_constants(text)


def test_bad_product_file_rejected(tmp_path):
    bad = tmp_path / "cfr2l.sv"
    bad.write_text(GOOD.replace("= 93;", "= 9 3;"))
    with pytest.raises(ValueError):
        cfr_product.read_constants(bad)
    with pytest.raises(OSError):
        cfr_product.read_constants(tmp_path / "missing.sv")


def test_mismatched_product_file_detected(tmp_path, monkeypatch):
    monkeypatch.setattr(cfr_product, "PRODUCT_DIR", tmp_path)
    (tmp_path / "cfr2l.sv").write_text(GOOD.replace("= 93;", "= 92;"))
    with pytest.raises(AssertionError):
        test_product_files("cfr2l")

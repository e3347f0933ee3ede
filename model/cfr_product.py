# Product constants and the iteration budget
import re
from dataclasses import dataclass
from pathlib import Path

from cfr_model import STREAM_LEN

ROOT = Path(__file__).resolve().parent.parent
PRODUCT_DIR = ROOT / "rtl" / "product"

# Iteration budget, in core cycles
SAMPLE_SPACING = 320
STROBE_CYCLES = STREAM_LEN * SAMPLE_SPACING
LOAD_CYCLES = 520
TRANSFORM_CYCLES = 3126
POLAR_CYCLES = 1937
MARGIN_CYCLES = 50


def iteration_max(period):
    """Largest iteration count that still finishes before the next strobe."""
    budget = STROBE_CYCLES - LOAD_CYCLES - TRANSFORM_CYCLES - POLAR_CYCLES - MARGIN_CYCLES
    return budget // period


@dataclass(frozen=True)
class Product:
    name: str
    lanes: int
    period: int
    iter_max: int
    frozen: bool = False

    @property
    def path(self):
        return PRODUCT_DIR / f"{self.name}.sv"


# The period is ITER_CYCLES as the top testbench measured it. The one-lane
# ITER_MAX stays at 81, below the rule's 82, because release 1.4 is taped out;
# cfr1k keeps the value that software sees on cfr.
PRODUCTS = {
    "cfr": Product("cfr", lanes=1, period=8349, iter_max=81, frozen=True),
    "cfr2l": Product("cfr2l", lanes=2, period=7325, iter_max=93),
    "cfr1k": Product("cfr1k", lanes=1, period=8349, iter_max=81, frozen=True),
}


# Package file

CONSTANT = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;\s*(//.*)?$")


def parse_constants(text, names=("CLIP_LANES", "ITER_MAX")):
    """Integer constants of a product package; each must be declared once as a plain decimal."""
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("//", 1)[0]
        for name in names:
            if not re.search(rf"\b{name}\b\s*=", code):
                continue
            match = CONSTANT.match(code)
            if match is None or match[1] != name:
                raise ValueError(f"line {number}: {name} is not a plain integer localparam: {line.strip()}")
            if name in found:
                raise ValueError(f"line {number}: {name} declared twice")
            found[name] = int(match[2])
    missing = [name for name in names if name not in found]
    if missing:
        raise ValueError("missing " + ", ".join(missing))
    return found


def read_constants(path):
    return parse_constants(Path(path).read_text())

#!/usr/bin/env python3
"""Writes the FFT engine's unit vectors to tests/cases/unit_fft/ from the reference model."""
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import cfr_model as model  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_fft"
SEED = 20240611
PEAK = 4200
FLOOR = 600


def write_words(name, words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    (OUT / name).write_text("".join(f"{int(w):08x}\n" for w in words))


def write_samples(name, samples):
    write_words(name, model.pack(samples))


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    # Symbol chain: load, inverse, clip, forward with projection, final inverse, polar
    points = rng.integers(-8192, 8192, size=(model.N_TONES, 2))
    classes = rng.choice([model.CLASS_DATA, model.CLASS_RESERVED, model.CLASS_UNUSED, 3],
                         size=model.N_TONES, p=[0.7, 0.2, 0.05, 0.05])
    loaded = model.load(points, classes)
    inverse = model.ifft(loaded)
    clipped = model.clip(inverse, PEAK, FLOOR)
    forward = model.project(model.fft(clipped), points, classes)
    final = model.ifft(forward)
    magnitude, theta = model.polar(final)

    # Full-scale random data, which saturates in every stage
    noise = rng.integers(-32768, 32768, size=(model.N_POINTS, 2))
    noise_inverse = model.ifft(noise)
    stages = []
    model.fft(noise, stages)
    reserved = np.full(model.N_TONES, model.CLASS_RESERVED)
    noise_forward = model.project(stages[-1], points, reserved)

    write_words("twiddle.hex", model.pack(model.TWIDDLES))
    write_samples("points.hex", points)
    write_words("classes.hex", classes)
    write_words("limits.hex", [PEAK, FLOOR])
    write_samples("load.hex", loaded)
    write_samples("inverse.hex", inverse)
    write_samples("clip.hex", clipped)
    write_samples("forward.hex", forward)
    write_samples("final.hex", final)
    write_words("polar.hex", (magnitude << 16) | theta)
    write_samples("noise.hex", noise)
    write_samples("noise_inverse.hex", noise_inverse)
    write_samples("noise_forward4.hex", stages[4])
    write_samples("noise_forward.hex", noise_forward)

    changed = np.count_nonzero(np.any(clipped != inverse, axis=1))
    print(f"clip changes {changed} of {model.N_POINTS} samples")


if __name__ == "__main__":
    main()

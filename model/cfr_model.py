# Bit-accurate reference model of the crest limiter
import math

import numpy as np

N_POINTS = 2048
N_TONES = 256
PREFIX_LEN = 112
STREAM_LEN = N_POINTS + PREFIX_LEN
TONE_OFFSET = 1920

CLASS_UNUSED = 0
CLASS_DATA = 1
CLASS_RESERVED = 2

CORDIC_STEPS = 16
CORDIC_SCALE = 39797


# Integer arithmetic

def sat16(value):
    return np.clip(value, -32768, 32767)


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def pack(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[..., 0] & 0xFFFF) << 16) | (samples[..., 1] & 0xFFFF)


def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    high = (words >> 16) & 0xFFFF
    low = words & 0xFFFF
    return np.stack([high - ((high & 0x8000) << 1), low - ((low & 0x8000) << 1)], axis=-1)


# Position order and banks

def D(p):
    p = np.asarray(p, dtype=np.int64)
    return (((p >> 9) & 3) + 4 * ((p >> 7) & 3) + 16 * ((p >> 5) & 3)
            + 64 * ((p >> 3) & 3) + 256 * ((p >> 1) & 3) + 1024 * (p & 1))


def D_inv(k):
    k = np.asarray(k, dtype=np.int64)
    return (((k & 3) << 9) | (((k >> 2) & 3) << 7) | (((k >> 4) & 3) << 5)
            | (((k >> 6) & 3) << 3) | (((k >> 8) & 3) << 1) | ((k >> 10) & 1))


def bank(p):
    p = np.asarray(p, dtype=np.int64)
    return (((p >> 9) & 3) + ((p >> 7) & 3) + ((p >> 5) & 3) + ((p >> 3) & 3)
            + ((p >> 1) & 3) + 2 * (p & 1)) & 3


def word(p):
    p = np.asarray(p, dtype=np.int64)
    return (p >> 2) & 511


def tone_bin(tone):
    return (np.asarray(tone, dtype=np.int64) + TONE_OFFSET) % N_POINTS


tone_bins = tone_bin(np.arange(N_TONES))


# Twiddles

def twiddle_table():
    angle = 2 * np.pi * np.arange(512) / N_POINTS
    cosine = np.minimum(32767, np.floor(32768 * np.cos(angle) + 0.5)).astype(np.int64)
    sine = np.minimum(32767, np.floor(32768 * np.sin(angle) + 0.5)).astype(np.int64)
    return np.stack([cosine, sine], axis=-1)


TWIDDLES = twiddle_table()


def twiddle(exponent, inverse):
    exponent = np.asarray(exponent, dtype=np.int64)
    quadrant = exponent >> 9
    if np.any(quadrant > 3) or np.any(exponent < 0):
        raise ValueError("twiddle exponent out of range")
    cosine = TWIDDLES[exponent & 511, 0]
    sine = TWIDDLES[exponent & 511, 1]
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [-sine, -cosine, sine], cosine)
    if inverse:
        imag = -imag
    return real, imag


def multiply(x, real, imag):
    a = x[..., 0]
    b = x[..., 1]
    return np.stack([sat16(rshift_round(a * real - b * imag, 15)),
                     sat16(rshift_round(a * imag + b * real, 15))], axis=-1)


# Stage schedule

def reverse_digits(value, digits):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value = value >> 2
    return result


def legs(radix, span):
    position = np.arange(N_POINTS, dtype=np.int64)
    first = position[(position % (radix * span)) < span]
    return first[:, None] + span * np.arange(radix, dtype=np.int64)[None, :]


def stages(inverse):
    """List of (radix, span, exponent of each butterfly, shift), in order."""
    schedule = []
    if inverse:
        for s in range(5):
            span = 512 >> (2 * s)
            first = legs(4, span)[:, 0]
            problem = first // (4 * span)
            schedule.append((4, span, span * reverse_digits(problem, s), 1))
        first = legs(2, 1)[:, 0]
        schedule.append((2, 1, reverse_digits(first // 2, 5), 1))
    else:
        schedule.append((2, 1, np.zeros(N_POINTS // 2, dtype=np.int64), 0))
        for s in range(1, 6):
            span = 2 << (2 * (s - 1))
            first = legs(4, span)[:, 0]
            schedule.append((4, span, (first % span) * (512 // span), 1))
    return schedule


# Transforms

def butterfly(y, radix, inverse, shift):
    real = y[..., 0]
    imag = y[..., 1]
    if radix == 2:
        sums = [(real[:, 0] + real[:, 1], imag[:, 0] + imag[:, 1]),
                (real[:, 0] - real[:, 1], imag[:, 0] - imag[:, 1])]
    else:
        # forward -j leg is (b, -a); inverse +j leg is (-b, a)
        sign = -1 if inverse else 1
        even_real = real[:, 0] + real[:, 2]
        even_imag = imag[:, 0] + imag[:, 2]
        odd_real = real[:, 0] - real[:, 2]
        odd_imag = imag[:, 0] - imag[:, 2]
        pair_real = real[:, 1] + real[:, 3]
        pair_imag = imag[:, 1] + imag[:, 3]
        cross_real = sign * (imag[:, 1] - imag[:, 3])
        cross_imag = -sign * (real[:, 1] - real[:, 3])
        sums = [(even_real + pair_real, even_imag + pair_imag),
                (odd_real + cross_real, odd_imag + cross_imag),
                (even_real - pair_real, even_imag - pair_imag),
                (odd_real - cross_real, odd_imag - cross_imag)]
    return np.stack([np.stack([sat16(rshift_round(a, shift)), sat16(rshift_round(b, shift))], axis=-1)
                     for a, b in sums], axis=1)


def transform(x, inverse, trace=None):
    x = np.array(x, dtype=np.int64)
    for radix, span, exponent, shift in stages(inverse):
        position = legs(radix, span)
        y = x[position]
        for q in range(1, radix):
            real, imag = twiddle(q * exponent, inverse)
            y[:, q] = multiply(y[:, q], real, imag)
        x[position] = butterfly(y, radix, inverse, shift)
        if trace is not None:
            trace.append(x.copy())
    return x


def ifft(x, trace=None):
    return transform(x, True, trace)


def fft(x, trace=None):
    return transform(x, False, trace)


# Load and projection

def load(points, classes):
    points = np.asarray(points, dtype=np.int64)
    classes = np.asarray(classes, dtype=np.int64)
    x = np.zeros((N_POINTS, 2), dtype=np.int64)
    data = classes == CLASS_DATA
    x[tone_bins[data]] = points[data]
    return x


def project(x, points, classes):
    points = np.asarray(points, dtype=np.int64)
    classes = np.asarray(classes, dtype=np.int64)
    result = np.zeros_like(x)
    data = classes == CLASS_DATA
    reserved = classes == CLASS_RESERVED
    result[tone_bins[data]] = points[data]
    result[tone_bins[reserved]] = x[tone_bins[reserved]]
    return result


# CORDIC

ANGLES = np.array([math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)
                   for i in range(CORDIC_STEPS)], dtype=np.int64)


def cordic_gain():
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))


def vectoring(x):
    """Magnitude m and angle theta (65536 to a turn) of each sample."""
    real = np.asarray(x, dtype=np.int64)[..., 0]
    imag = np.asarray(x, dtype=np.int64)[..., 1]
    negative = real < 0
    cx = np.where(negative, -4 * real, 4 * real)
    cy = np.where(negative, -4 * imag, 4 * imag)
    z = np.where(negative, 0x8000, 0)
    for i in range(CORDIC_STEPS):
        up = cy >= 0
        x_old = cx
        cx = np.where(up, cx + (cy >> i), cx - (cy >> i))
        cy = np.where(up, cy - (x_old >> i), cy + (x_old >> i))
        z = np.where(up, z + ANGLES[i], z - ANGLES[i]) & 0xFFFF
    magnitude = (cx * CORDIC_SCALE + (1 << 17)) >> 18
    return magnitude, z


def rotation(target, theta):
    """Sample of magnitude target at angle theta."""
    target = np.asarray(target, dtype=np.int64)
    theta = np.asarray(theta, dtype=np.int64) & 0xFFFF
    cx = (target * CORDIC_SCALE + (1 << 13)) >> 14
    cy = np.zeros_like(cx)
    half = (theta >> 14) & 3
    turned = (half == 1) | (half == 2)
    cx = np.where(turned, -cx, cx)
    z = np.where(turned, (theta - 0x8000) & 0xFFFF, theta)
    z = z - ((z & 0x8000) << 1)
    for i in range(CORDIC_STEPS):
        up = z >= 0
        x_old = cx
        cx = np.where(up, cx - (cy >> i), cx + (cy >> i))
        cy = np.where(up, cy + (x_old >> i), cy - (x_old >> i))
        z = np.where(up, z - ANGLES[i], z + ANGLES[i])
    return np.stack([sat16((cx + 2) >> 2), sat16((cy + 2) >> 2)], axis=-1)


def clip_target(magnitude, peak, floor):
    """Clamped magnitude and the mask of samples that change."""
    high = magnitude > peak
    low = ~high & (magnitude < floor)
    return np.where(high, peak, floor), high, low


def clip(x, peak, floor):
    x = np.asarray(x, dtype=np.int64)
    magnitude, theta = vectoring(x)
    target, high, low = clip_target(magnitude, peak & 0xFFFF, floor & 0xFFFF)
    changed = high | low
    result = x.copy()
    result[changed] = rotation(target[changed], theta[changed])
    return result


# Clip pass in lane order

# Lane latency, from the clipper input to its output
CLIP_LATENCY = 37


def lane_order(lanes):
    """Positions read in each cycle of the clip pass, row c holding position lanes * c + l for lane l."""
    return np.arange(N_POINTS, dtype=np.int64).reshape(-1, lanes)


def clip_pass(x, peak, floor, read, write=None, latency=CLIP_LATENCY):
    """Working array after a clip pass run cycle by cycle.

    Lane l reads position read[c, l] in cycle c and, latency cycles later, writes its result
    to write[c, l] (the position it read by default) if the sample changed.
    """
    def clamp(samples):
        magnitude, theta = vectoring(samples)
        target, high, low = clip_target(magnitude, peak & 0xFFFF, floor & 0xFFFF)
        return high | low, rotation(target, theta)

    x = np.array(x, dtype=np.int64)
    read = np.asarray(read, dtype=np.int64)
    write = read if write is None else np.asarray(write, dtype=np.int64)

    # Clamp every starting sample at once; a sample read after a write-back is clamped alone
    changed, result = clamp(x)
    untouched = np.ones(len(x), dtype=bool)
    pending = {}
    for cycle in range(len(read) + latency):
        if cycle < len(read):
            writes = []
            for source, target in zip(read[cycle], write[cycle]):
                if untouched[source]:
                    change, value = changed[source], result[source]
                else:
                    change, value = (part[0] for part in clamp(x[source:source + 1]))
                if change:
                    writes.append((target, value))
            pending[cycle + latency] = writes
        for target, value in pending.pop(cycle, []):
            x[target] = value
            untouched[target] = False
    return x


def bank_conflicts(order, bank_map=bank):
    """Cycles in which two lanes use one bank port; writes follow the reads' order."""
    banks = np.sort(bank_map(order), axis=1)
    return np.flatnonzero(np.any(banks[:, 1:] == banks[:, :-1], axis=1))


# Polar pass and output

def polar(x):
    magnitude, theta = vectoring(np.asarray(x, dtype=np.int64)[D_inv(np.arange(N_POINTS))])
    return magnitude & 0xFFFF, theta


def iteration_limit(iterations, limit):
    return min(iterations & 0xFF, limit)


def symbol(points, classes, iterations, peak, floor, trace=None, lanes=1):
    """Envelope and phase of body samples 0 to 2047; trace collects (name, positions)."""
    def keep(name, x):
        if trace is not None:
            trace.append((name, x))

    x = load(points, classes)
    keep("load", x)
    for count in range(1, iterations + 1):
        inverse_stages = [] if count == 1 else None
        forward_stages = [] if count == 1 else None
        x = ifft(x, inverse_stages)
        for stage, y in enumerate((inverse_stages or [])[:-1]):
            keep(f"{count}_inverse_stage{stage}", y)
        keep(f"{count}_inverse", x)
        x = clip(x, peak, floor) if lanes == 1 else clip_pass(x, peak, floor, lane_order(lanes))
        keep(f"{count}_clip", x)
        x = fft(x, forward_stages)
        for stage, y in enumerate((forward_stages or [])[:-1]):
            keep(f"{count}_forward_stage{stage}", y)
        keep(f"{count}_forward", x)
        x = project(x, points, classes)
        keep(f"{count}_project", x)
    x = ifft(x)
    keep("final_inverse", x)
    return polar(x)


def stream(env, phase):
    order = np.concatenate([np.arange(N_POINTS - PREFIX_LEN, N_POINTS), np.arange(N_POINTS)])
    return np.asarray(env)[order], np.asarray(phase)[order]


def phase_steps(stream_phase, limit):
    phase = np.asarray(stream_phase, dtype=np.int64)
    step = (phase[1:] - phase[:-1]) & 0xFFFF
    step = step - ((step & 0x8000) << 1)
    return int(np.count_nonzero(np.abs(step) > limit))


def phase_alarm(stream_phase, limit):
    return phase_steps(stream_phase, limit) > 0

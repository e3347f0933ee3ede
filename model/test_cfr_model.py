# Tests of the reference model
import numpy as np
import pytest

import cfr_model as model
import cfr_product
import gen_cases

POSITIONS = np.arange(model.N_POINTS)


def random_samples(seed, amplitude, count=model.N_POINTS):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude + 1, (count, 2))


def to_complex(x):
    return x[..., 0] + 1j * x[..., 1]


def rms(values):
    return float(np.sqrt(np.mean(np.abs(values) ** 2)))


def float_transform(x, inverse):
    """The model's stage schedule in floating point with exact twiddles."""
    x = np.array(x, dtype=complex)
    sign = 1 if inverse else -1
    for radix, span, exponent, shift in model.stages(inverse):
        position = model.legs(radix, span)
        y = x[position]
        for q in range(1, radix):
            y[:, q] *= np.exp(sign * 2j * np.pi * q * exponent / model.N_POINTS)
        root = np.exp(sign * 2j * np.pi / radix)
        z = np.stack([sum(y[:, q] * root ** (q * k) for q in range(radix)) for k in range(radix)], axis=1)
        x[position] = z / 2 ** shift
    return x


def classes_example():
    return gen_cases.tone_classes()


# Transforms

def test_inverse_schedule_float():
    x = to_complex(random_samples(1, 8192))
    reference = np.fft.ifft(x) * model.N_POINTS / 64
    result = float_transform(x, True)
    assert np.max(np.abs(result - reference[model.D(POSITIONS)])) < 1e-6


def test_forward_schedule_float():
    x = to_complex(random_samples(2, 8192))
    reference = np.fft.fft(x) / 32
    result = float_transform(x[model.D(POSITIONS)], False)
    assert np.max(np.abs(result - reference)) < 1e-6


def test_inverse_fixed_point():
    x = random_samples(3, 4096)
    reference = (np.fft.ifft(to_complex(x)) * model.N_POINTS / 64)[model.D(POSITIONS)]
    result = to_complex(model.ifft(x))
    assert rms(reference) > 1000
    assert rms(result - reference) < 3


def test_forward_fixed_point():
    time = random_samples(4, 4096)
    reference = np.fft.fft(to_complex(time)) / 32
    result = to_complex(model.fft(time[model.D(POSITIONS)]))
    assert rms(reference) > 1000
    assert rms(result - reference) < 3


def test_round_trip_gain():
    x = model.load(gen_cases.qam_points(np.random.RandomState(5)), classes_example())
    back = model.fft(model.ifft(x))
    gain = np.vdot(to_complex(x), to_complex(back)).real / np.vdot(to_complex(x), to_complex(x)).real
    assert abs(gain - 1) < 0.002
    assert rms(to_complex(back - x)) < 3


def test_transform_saturates():
    x = np.zeros((model.N_POINTS, 2), dtype=np.int64)
    x[:, 0] = 32767
    result = model.ifft(x)
    assert result[0, 0] == 32767
    assert result.max() <= 32767 and result.min() >= -32768


# Twiddles

def test_twiddle_table():
    table = model.twiddle_table()
    assert table.shape == (512, 2)
    assert table[0, 0] == 0x7FFF and table[0, 1] == 0
    assert table.min() >= 0 and table.max() <= 0x7FFF
    words = model.pack(table)
    assert words[0] == 0x7FFF0000
    assert not np.any((words >> 16) == 0x8000) and not np.any((words & 0xFFFF) == 0x8000)


def test_twiddle_quadrants():
    exponent = np.arange(1536)
    for inverse in (False, True):
        real, imag = model.twiddle(exponent, inverse)
        sign = 1 if inverse else -1
        exact = 32768 * np.exp(sign * 2j * np.pi * exponent / model.N_POINTS)
        assert np.max(np.abs(real + 1j * imag - exact)) <= 1.5


def test_full_scale_through_unit_twiddle():
    real, imag = model.twiddle(np.array([0]), False)
    assert model.multiply(np.array([[32767, 0]]), real, imag).tolist() == [[32766, 0]]
    assert model.multiply(np.array([[0, 32767]]), real, imag).tolist() == [[0, 32766]]

    # exact from -16383 to 16384, one LSB toward zero beyond
    value = np.arange(-32768, 32768)
    result = model.multiply(np.stack([value, value[::-1]], axis=-1), real, imag)
    for part, original in ((result[:, 0], value), (result[:, 1], value[::-1])):
        exact = (original >= -16383) & (original <= 16384)
        assert np.array_equal(part[exact], original[exact])
        assert np.all(np.abs(original[~exact]) - np.abs(part[~exact]) == 1)

    # leg 1 of the forward radix-2 stage goes through W^0
    x = np.zeros((model.N_POINTS, 2), dtype=np.int64)
    x[1] = [32767, 0]
    trace = []
    model.fft(x, trace)
    assert trace[0][0].tolist() == [32766, 0]
    assert trace[0][1].tolist() == [-32766, 0]


# Position order and banks

def test_digit_order():
    assert sorted(model.D(POSITIONS).tolist()) == POSITIONS.tolist()
    assert np.array_equal(model.D(model.D_inv(POSITIONS)), POSITIONS)
    assert model.D(1) == 1024 and model.D(512) == 1 and model.D(2) == 256


def test_bank_map_is_one_to_one():
    pairs = set(zip(model.bank(POSITIONS).tolist(), model.word(POSITIONS).tolist()))
    assert len(pairs) == model.N_POINTS
    assert model.word(POSITIONS).max() == 511


@pytest.mark.parametrize("inverse", [True, False])
def test_butterflies_conflict_free(inverse):
    for radix, span, exponent, shift in model.stages(inverse):
        position = model.legs(radix, span)
        if radix == 2:
            # two butterflies a cycle: p, p+1, p+2, p+3
            position = position.reshape(-1, 4)
            assert np.array_equal(position[:, 0] % 4, np.zeros(len(position)))
        banks = np.sort(model.bank(position), axis=1)
        assert np.all(banks == np.arange(4)), (radix, span)


def test_radix2_cycles_conflict_free():
    start = np.arange(0, model.N_POINTS, 4)
    banks = np.sort(model.bank(start[:, None] + np.arange(4)), axis=1)
    assert np.all(banks == np.arange(4))


def assert_pairs_apart(bank_map):
    even = np.arange(0, model.N_POINTS, 2)
    assert np.all((bank_map(even + 1) - bank_map(even)) % 4 == 2)
    assert len(model.bank_conflicts(model.lane_order(2), bank_map)) == 0


def test_clip_pairs_banks_apart():
    assert_pairs_apart(model.bank)


def test_clip_pairs_colliding_map():
    def without_p0(p):
        return (model.bank(p) - 2 * (np.asarray(p) & 1)) % 4

    def one_apart(p):
        return (model.bank(p) - (np.asarray(p) & 1)) % 4

    with pytest.raises(AssertionError):
        assert_pairs_apart(without_p0)
    with pytest.raises(AssertionError):
        assert_pairs_apart(one_apart)
    assert len(model.bank_conflicts(model.lane_order(2), without_p0)) == model.N_POINTS // 2


def test_load_pass_conflict_free():
    cycle = np.arange(512)
    position = cycle[:, None] + 512 * np.arange(4)
    banks = np.sort(model.bank(position), axis=1)
    assert np.all(banks == np.arange(4))
    tone = np.isin(position, model.tone_bins)
    assert tone.sum(axis=1).max() == 1


def test_last_forward_stage_one_tone_bin():
    position = model.legs(4, 512)
    assert np.isin(position, model.tone_bins).sum(axis=1).max() == 1


# CORDIC

def test_cordic_vectoring():
    x = random_samples(6, 32767, 100000)
    x[:4] = [[-32768, -32768], [32767, 32767], [-32768, 32767], [32767, -32768]]
    magnitude, theta = model.vectoring(x)
    exact = np.abs(to_complex(x.astype(float)))
    angle = np.angle(to_complex(x.astype(float))) * 65536 / (2 * np.pi)
    angle_error = (theta - angle + 32768) % 65536 - 32768
    assert np.max(np.abs(magnitude - exact)) <= 2.5
    assert np.max(np.abs(angle_error[exact > 2000])) <= 6
    assert magnitude.max() == 46341
    assert theta.min() >= 0 and theta.max() <= 0xFFFF


def test_cordic_rotation():
    rng = np.random.default_rng(7)
    target = rng.integers(0, 20000, 100000)
    theta = rng.integers(0, 65536, 100000)
    result = to_complex(model.rotation(target, theta))
    exact = target * np.exp(2j * np.pi * theta / 65536)
    assert np.max(np.abs(result - exact)) <= 8
    assert rms(result - exact) <= 2


@pytest.mark.parametrize("peak,floor", [(3200, 300), (2000, 1000), (0xFFFF, 0)])
def test_clip_bounds(peak, floor):
    x = (random_samples(8, 2500, 20000) * np.random.default_rng(9).uniform(0, 2, (20000, 1))).astype(np.int64)
    result = model.clip(x, peak, floor)
    magnitude = np.abs(to_complex(result.astype(float)))
    # rotation truncation leaves up to about 3.4 LSB either way
    assert magnitude.max() <= peak + 3.5
    assert magnitude.min() >= floor - 3.5
    measured, theta = model.vectoring(x)
    high = measured > peak
    low = ~high & (measured < floor)
    inside = ~high & ~low
    assert np.array_equal(result[inside], x[inside])
    assert np.all(np.abs(magnitude[high] - peak) <= 3.5)
    assert np.all(np.abs(magnitude[low] - floor) <= 3.5)
    angle = np.angle(to_complex(result[high].astype(float))) * 65536 / (2 * np.pi)
    turned = (angle - theta[high] + 32768) % 65536 - 32768
    assert np.all(np.abs(turned) <= 4 + 4 * 65536 / (2 * np.pi * peak))
    if peak < 0xFFFF:
        assert 0 < np.count_nonzero(high) < len(x) and 0 < np.count_nonzero(low) < len(x)


# Clip lanes

def edge_samples(seed, peak, floor):
    """Samples at and next to both bounds, zeros and full-scale corners, shuffled."""
    rng = np.random.default_rng(seed)
    pool = random_samples(seed, peak + 200, 300000)
    magnitude, _ = model.vectoring(pool)
    near = np.zeros(len(pool), dtype=bool)
    for bound in (peak, floor):
        for offset in (-1, 0, 1):
            chosen = np.flatnonzero(magnitude == bound + offset)[:100]
            assert len(chosen) > 0, (bound, offset)
            near[chosen] = True
    corners = np.array([[0, 0], [-32768, -32768], [32767, 32767], [-32768, 32767], [32767, -32768],
                        [-32768, 0], [0, -32768], [32767, 0], [0, 32767], [1, 0], [0, -1]])
    edges = np.concatenate([pool[near], np.repeat(corners, 8, axis=0)])
    x = np.concatenate([edges, pool[:model.N_POINTS - len(edges)]])
    return x[rng.permutation(model.N_POINTS)]


def assert_same_as_one_lane(x, peak, floor, read, write=None, latency=model.CLIP_LATENCY):
    one = model.clip_pass(x, peak, floor, model.lane_order(1), latency=latency)
    assert np.array_equal(one, model.clip(x, peak, floor))
    two = model.clip_pass(x, peak, floor, read, write, latency)
    assert np.array_equal(two, one)


def test_lane_order():
    assert np.array_equal(model.lane_order(1)[:, 0], POSITIONS)
    order = model.lane_order(2)
    assert order.shape == (model.N_POINTS // 2, 2)
    assert np.array_equal(order[:, 0], np.arange(0, model.N_POINTS, 2))
    assert np.array_equal(order[:, 1], np.arange(1, model.N_POINTS, 2))
    assert np.array_equal(np.sort(order, axis=None), POSITIONS)


@pytest.mark.parametrize("seed,peak,floor,latency", [
    (20, 3200, 300, model.CLIP_LATENCY),
    (21, 2000, 1000, model.CLIP_LATENCY),
    (22, 3200, 300, 1),
    (23, 0xFFFF, 0, model.CLIP_LATENCY),
    (24, 0, 0xFFFF, model.CLIP_LATENCY),
])
def test_two_lanes_random(seed, peak, floor, latency):
    x = random_samples(seed, 4000)
    assert_same_as_one_lane(x, peak, floor, model.lane_order(2), latency=latency)


@pytest.mark.parametrize("peak,floor", [(3000, 300), (1500, 1499)])
def test_two_lanes_edges(peak, floor):
    x = edge_samples(25, peak, floor)
    magnitude, _ = model.vectoring(x)
    for value in (peak, peak + 1, floor - 1, floor, 0):
        assert np.any(magnitude[0::2] == value) and np.any(magnitude[1::2] == value), value
    result = model.clip_pass(x, peak, floor, model.lane_order(2))
    assert not np.array_equal(result, x)
    assert_same_as_one_lane(x, peak, floor, model.lane_order(2))


def test_two_lanes_bad_order():
    x = random_samples(26, 4000)
    order = model.lane_order(2)
    even = order[:, :1]
    overlap = np.hstack([even, (even + 2) % model.N_POINTS])
    # lane 1 on lane 0's positions, on the next pair's, on lane 0's 64 cycles after their write-back,
    # and the pair's results written to each other's positions
    for read, write in [(np.hstack([even, even]), None),
                        (overlap, None),
                        (np.hstack([even, np.roll(even, 64, axis=0)]), None),
                        (order, order[:, ::-1])]:
        with pytest.raises(AssertionError):
            assert_same_as_one_lane(x, 3200, 300, read, write)


# Load and projection

def test_load():
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(10), classes)
    x = model.load(points, classes)
    data = classes == model.CLASS_DATA
    assert np.array_equal(x[model.tone_bins[data]], points[data])
    mask = np.ones(model.N_POINTS, dtype=bool)
    mask[model.tone_bins[data]] = False
    assert not np.any(x[mask])
    assert model.tone_bins[128] == 0 and model.tone_bins[0] == 1920 and model.tone_bins[255] == 127


def test_projection():
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(11), classes)
    x = random_samples(12, 3000)
    result = model.project(x, points, classes)
    data = classes == model.CLASS_DATA
    reserved = classes == model.CLASS_RESERVED
    assert np.array_equal(result[model.tone_bins[data]], points[data])
    assert np.array_equal(result[model.tone_bins[reserved]], x[model.tone_bins[reserved]])
    kept = np.zeros(model.N_POINTS, dtype=bool)
    kept[model.tone_bins[data | reserved]] = True
    assert not np.any(result[~kept])
    assert not np.any(result[128:1920])


# Symbol and stream

def test_symbol_deterministic():
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(13), classes)
    first = model.symbol(points, classes, 3, 3200, 300)
    second = model.symbol(points.copy(), classes.copy(), 3, 3200, 300)
    assert first[0].shape == (model.N_POINTS,) and first[1].shape == (model.N_POINTS,)
    assert np.array_equal(first[0], second[0]) and np.array_equal(first[1], second[1])


@pytest.mark.parametrize("iterations", [0, 2])
def test_symbol_sequence(iterations):
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(15), classes)
    x = model.load(points, classes)
    for _ in range(iterations):
        x = model.project(model.fft(model.clip(model.ifft(x), 3200, 300)), points, classes)
    envelope, phase = model.polar(model.ifft(x))
    trace = []
    result = model.symbol(points, classes, iterations, 3200, 300, trace)
    assert np.array_equal(result[0], envelope) and np.array_equal(result[1], phase)
    assert np.array_equal(trace[-1][1], model.ifft(x))


def test_polar_order():
    x = random_samples(16, 8000)
    envelope, phase = model.polar(x)
    magnitude, theta = model.vectoring(x)
    k = np.arange(model.N_POINTS)
    assert np.array_equal(envelope[model.D(k)], magnitude) and np.array_equal(phase[model.D(k)], theta)


def test_iterations_lower_peak():
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(14), classes)
    before, _ = model.symbol(points, classes, 0, 0xFFFF, 0)
    after, _ = model.symbol(points, classes, 16, 3000, 300)
    assert after.max() < 0.95 * before.max()


def test_stream_and_phase_steps():
    env = np.arange(model.N_POINTS)
    phase = np.arange(model.N_POINTS) * 7
    stream_env, stream_phase = model.stream(env, phase)
    assert len(stream_env) == model.STREAM_LEN
    assert stream_env[0] == 1936 and stream_env[111] == 2047 and stream_env[112] == 0
    assert stream_phase[2159] == phase[2047]

    steps = np.array([0, 0x2000, 0x4001, 0x4001, 0xC001, 0x4001, 0x1000, 0xFFFF, 0x1FFF])
    # steps 0x2000, 0x2001, 0, -0x8000, -0x8000, -0x3001, -0x1001, 0x2000
    assert model.phase_steps(steps, 0x2000) == 4
    assert model.phase_steps(steps, 0x7FFF) == 2
    assert model.phase_steps(steps, 0x8000) == 0


def test_phase_alarm():
    steps = np.array([0, 0x2000, 0x4001, 0x4001, 0xC001, 0x4001, 0x1000, 0xFFFF, 0x1FFF])
    assert model.phase_alarm(steps, 0x2000)
    assert model.phase_alarm(steps, 0x7FFF)
    assert not model.phase_alarm(steps, 0x8000)

    # One step of 0x2001 at the end, none before it
    assert model.phase_alarm(np.array([0x1000, 0x3000, 0x5001]), 0x2000)
    assert not model.phase_alarm(np.array([0x1000, 0x3000, 0x5000]), 0x2000)

    # Steps wrap at a full turn
    assert not model.phase_alarm(np.array([0xFFF0, 0x0010]), 0x20)
    assert model.phase_alarm(np.array([0xFFF0, 0x0010]), 0x1F)

    # Each stream is judged alone: the jump from one stream's last sample to the next one's first
    # is no step
    first = np.array([0x1000, 0x1100, 0x1200])
    second = np.array([0x9000, 0x9100])
    assert not model.phase_alarm(first, 0x100) and not model.phase_alarm(second, 0x100)
    assert model.phase_alarm(np.concatenate([first, second]), 0x100)
    assert not model.phase_alarm(np.array([0x8000]), 0)


# Vector generator

ONE_LANE = ("  // Clipper lanes\n"
            "  localparam int CLIP_LANES = 1;\n"
            "  localparam int ITER_MAX = 81;\n")


def test_product_parse():
    assert gen_cases.parse_product(ONE_LANE) == (1, 81)
    assert gen_cases.parse_product(ONE_LANE.replace("= 81;", "= 81;  // frozen")) == (1, 81)


@pytest.mark.parametrize("text", [
    ONE_LANE.replace("= 81;", "= (CLIP_LANES == 1) ? 81 : 92;"),
    ONE_LANE.replace("= 81;", "= 'd81;"),
    ONE_LANE.replace("  localparam int ITER_MAX = 81;\n", ""),
    ONE_LANE + "  localparam int ITER_MAX = 82;\n",
    ONE_LANE.replace("CLIP_LANES = 1", "CLIP_LANES = 2"),
])
def test_product_parse_rejects(text):
    with pytest.raises(ValueError):
        gen_cases.parse_product(text)


def test_product_file_unreadable(tmp_path):
    bad = tmp_path / "cfr.sv"
    bad.write_text(ONE_LANE.replace("= 81;", "= (CLIP_LANES == 1) ? 81 : 92;"))
    with pytest.raises(SystemExit):
        gen_cases.product_constants(bad)
    with pytest.raises(SystemExit):
        gen_cases.product_constants(tmp_path / "missing.sv")


def test_product_file():
    assert gen_cases.product_constants() == (1, 81)


def test_two_lane_product():
    two_lanes = ONE_LANE.replace("CLIP_LANES = 1", "CLIP_LANES = 2").replace("= 81;", "= 93;")
    assert gen_cases.parse_product(two_lanes, 2) == (2, 93)
    with pytest.raises(ValueError):
        gen_cases.parse_product(ONE_LANE, 2)
    product = cfr_product.PRODUCTS["cfr2l"]
    assert gen_cases.product_constants(product.path, product.lanes) == (2, 93)


def test_symbol_two_lanes():
    classes = classes_example()
    points = gen_cases.symbol_points(np.random.RandomState(16), classes)
    one = model.symbol(points, classes, 2, 3200, 300)
    two = model.symbol(points, classes, 2, 3200, 300, lanes=2)
    assert all(np.array_equal(a, b) for a, b in zip(one, two))


def test_vectors_current(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.compare(gen_cases.OUTPUT, tmp_path) == []


def test_tone_classes():
    classes = gen_cases.tone_classes()
    assert classes[128] == model.CLASS_UNUSED
    assert np.all(classes[[0, 1, 2, 3, 252, 253, 254, 255]] == model.CLASS_UNUSED)
    assert classes[4] == model.CLASS_RESERVED and classes[244] == model.CLASS_RESERVED
    assert np.count_nonzero(classes == model.CLASS_DATA) == 216


def test_pack_unpack():
    samples = np.array([[0, 0], [-1, 1], [-32768, 32767], [32767, -32768], [1234, -4321]])
    words = model.pack(samples)
    assert words.tolist() == [0, 0xFFFF0001, 0x80007FFF, 0x7FFF8000, 0x04D2EF1F]
    assert np.array_equal(model.unpack(words), samples)

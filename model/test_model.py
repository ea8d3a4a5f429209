import random
from fractions import Fraction

import pytest

import holtite

SPEC_A64 = "0001001000011101000100101110001000010010000111011110110100011101"

SPEC_TABLE_8 = """
10 10 8 5 1 -4 -9 -14 -18 -20 -22 -21 -18 -13 -6 3 12 22 31 39 43 45 43 36
25 11 -7 -26 -46 -65 -81 -93 -98 -95 -83 -62 -31 10 58 114 174 236 297 356 408 451 484 504
511 504 484 451 408 356 297 236 174 114 58 10 -31 -62 -83 -95 -98 -93 -81 -65 -46 -26 -7 11
25 36 43 45 43 39 31 22 12 3 -6 -13 -18 -21 -22 -20 -18 -14 -9 -4 1 5 8 10
"""

UNITY_PA = [256] * 48


def random_words(count, seed, last=True):
    generator = random.Random(seed)
    words = [(generator.getrandbits(64), 0) for _ in range(count)]
    if last:
        words[-1] = (words[-1][0], 1)
    return words


def round_quarter(value):
    return int((Fraction(value, 4) + Fraction(1, 2)).__floor__())


def random_gains(seed):
    generator = random.Random(seed)
    return [(generator.randint(-8192, 8191), generator.randint(-8192, 8191)) for _ in range(64)]


def transmit(words, mod, pilots, taps):
    chips = holtite.frame_chips(words, mod, pilots, taps)
    return holtite.resample(chips, taps)


# golay words

def test_unique_word_matches_specification():
    bits = "".join("1" if value < 0 else "0" for value in holtite.GOLAY_A64)
    assert bits == SPEC_A64


def test_golay_pair_is_complementary():
    a, b = holtite.golay()
    assert len(a) == 64
    assert len(b) == 64
    for shift in range(64):
        total = sum(a[i] * a[i + shift] for i in range(64 - shift))
        total += sum(b[i] * b[i + shift] for i in range(64 - shift))
        assert total == (128 if shift == 0 else 0)


def test_unique_word_and_pilots_in_every_block():
    taps = 8
    words = random_words(30, seed=3)
    chips = holtite.frame_chips(words, 1, True, taps)
    blocks = (len(chips) - holtite.flush_chips(3, taps)) // 512
    assert blocks == 3
    for block in range(blocks):
        base = 512 * block
        for k in range(64):
            d = 3 * holtite.GOLAY_A64[k]
            assert chips[base + k] == [(d, 0), (0, d), (-d, 0), (0, -d)][k % 4]
        for group in range(1, 8):
            for p in range(8):
                k = 64 * group + 56 + p
                d = 3 * holtite.GOLAY_A64[p]
                assert chips[base + k] == [(d, 0), (0, d), (-d, 0), (0, -d)][k % 4]


# coefficients

def test_coefficient_table_matches_specification():
    assert holtite.coefficients(8) == [int(value) for value in SPEC_TABLE_8.split()]


@pytest.mark.parametrize("taps", range(6, 11))
def test_coefficient_tables_are_symmetric_and_bounded(taps):
    h = holtite.coefficients(taps)
    assert len(h) == 12 * taps
    assert h[6 * taps] == 511
    assert max(h) == 511
    for j in range(1, 6 * taps):
        assert h[6 * taps - j] == h[6 * taps + j]
    phase_sums = [sum(abs(h[p + 12 * k]) for k in range(taps)) for p in range(12)]
    assert 3 * max(phase_sums) < 2 * 2047


def test_phase_sum_of_eight_taps():
    h = holtite.coefficients(8)
    assert max(sum(abs(h[p + 12 * k]) for k in range(8)) for p in range(12)) == 836


# framing

@pytest.mark.parametrize("taps", range(6, 11))
@pytest.mark.parametrize("blocks", range(1, 7))
def test_frame_length(blocks, taps):
    words = random_words(7 * blocks, seed=blocks * 100 + taps)
    chips = holtite.frame_chips(words, 0, False, taps)
    count = len(chips)
    flush = count - 512 * blocks

    assert count % 5 == 0
    assert taps <= flush < taps + 5
    assert all(chip == (0, 0) for chip in chips[512 * blocks:])
    assert holtite.frame_cycles(blocks, taps) == 3 * count // 5
    assert len(holtite.resample(chips, taps)) == 4 * 3 * count // 5


def test_frame_of_one_block_with_eight_taps():
    assert holtite.flush_chips(1, 8) == 8
    assert holtite.frame_cycles(1, 8) == 312


def test_tlast_in_block_pads_with_zero_data():
    words = random_words(9, seed=5)
    chips = holtite.frame_chips(words, 0, False, 8)
    assert len(chips) == 2 * 512 + holtite.flush_chips(2, 8)

    second = chips[512:1024]
    data = [chip for k, chip in enumerate(second) if k >= 64]
    assert all(chip != (0, 0) for chip in data[:128])
    assert all(chip == (0, 0) for chip in data[128:])


@pytest.mark.parametrize("mod, per_word", [(0, 64), (1, 32), (2, 16), (3, 16)])
def test_words_per_block(mod, per_word):
    exact = 448 // per_word
    chips = holtite.frame_chips(random_words(exact, seed=mod), mod, False, 8)
    assert len(chips) // 512 == 1
    chips = holtite.frame_chips(random_words(exact + 1, seed=mod), mod, False, 8)
    assert len(chips) // 512 == 2


def test_pilot_frame_data_count():
    words = random_words(49, seed=7)
    chips = holtite.frame_chips(words, 0, True, 8)
    assert len(chips) // 512 == 8
    words = random_words(50, seed=7)
    chips = holtite.frame_chips(words, 0, True, 8)
    assert len(chips) // 512 == 9


def test_bpsk_mapping():
    word = 0b0110
    chips = holtite.frame_chips([(word, 1)], 0, False, 8)
    assert chips[64:68] == [(3, 0), (0, -3), (3, 0), (0, -3)]
    assert chips[68] == (3, 0)


def test_qpsk_mapping():
    word = 0b00_01_10_11
    chips = holtite.frame_chips([(word, 1)], 1, False, 8)
    assert chips[64:68] == [(-2, -2), (2, -2), (-2, 2), (2, 2)]


def test_qam_mapping():
    levels = {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3}
    word = 0
    expected = []
    position = 0
    for (b0, b1), level_i in levels.items():
        for (b2, b3), level_q in levels.items():
            for offset, bit in enumerate((b0, b1, b2, b3)):
                word |= bit << (position + offset)
            expected.append((level_i, level_q))
            position += 4
    for mod in (2, 3):
        chips = holtite.frame_chips([(word, 1)], mod, False, 8)
        assert chips[64:80] == expected


def test_underrun_cuts_current_block():
    words = holtite.cut_frame(random_words(20, seed=9), 10)
    assert holtite.frame_is_cut(words)
    chips = holtite.frame_chips(words, 0, False, 8)
    assert len(chips) == 2 * 512 + holtite.flush_chips(2, 8)
    second = chips[512 + 64:1024]
    assert all(chip != (0, 0) for chip in second[:192])
    assert all(chip == (0, 0) for chip in second[192:])


def test_underrun_at_block_end_sends_one_more_block():
    words = [(data, 0) for data, _ in random_words(7, seed=10)]
    chips = holtite.frame_chips(words, 0, False, 8)
    assert len(chips) // 512 == 2
    assert all(chip == (0, 0) for chip in chips[512 + 64:1024])

    words[-1] = (words[-1][0], 1)
    assert len(holtite.frame_chips(words, 0, False, 8)) // 512 == 1


@pytest.mark.parametrize("mod", range(4))
@pytest.mark.parametrize("pilots", [False, True])
def test_first_chip_of_word(mod, pilots):
    words = [(0, 0)] * 40
    words[-1] = (0, 1)
    chips = holtite.frame_chips(words, mod, pilots, 8)
    for index in range(40):
        marked = list(words)
        marked[index] = ((1 << 64) - 1, marked[index][1])
        changed = holtite.frame_chips(marked, mod, pilots, 8)
        first = next(c for c in range(len(chips)) if changed[c] != chips[c])
        assert holtite.first_chip_of_word(index, mod, pilots) == first


def test_split_frames():
    stream = [(1, 0), (2, 1), (3, 1), (4, 0), (5, 0)]
    assert holtite.split_frames(stream) == [[(1, 0), (2, 1)], [(3, 1)], [(4, 0), (5, 0)]]


# resampler

def test_zero_chips_give_zero():
    chips = [(0, 0)] * 520
    x = holtite.resample(chips, 8)
    assert len(x) == 1248
    assert all(sample == (0, 0) for sample in x)
    dac = holtite.dpd(x, random_gains(1), random_gains(2), False)
    assert all(sample == (0, 0) for sample in dac)


@pytest.mark.parametrize("taps", [6, 8, 10])
@pytest.mark.parametrize("position", range(5))
def test_impulse_traces_coefficients(taps, position):
    h = holtite.coefficients(taps)
    chips = [(0, 0)] * 40
    chips[position] = (2, -2)
    x = holtite.resample(chips, taps)
    for m, sample in enumerate(x):
        j = 5 * m - 12 * position
        expected = h[j] if 0 <= j < 12 * taps else 0
        assert sample == (expected, -expected)


def test_resampler_rounds_and_saturates():
    h = holtite.coefficients(8)
    chips = [(1, -1)] + [(0, 0)] * 39
    x = holtite.resample(chips, 8)
    for m in range(20):
        assert x[m] == ((h[5 * m] + 1) >> 1, (-h[5 * m] + 1) >> 1)
    assert x[1] == (-2, 2)
    assert x[3] == (2, -1)

    chips = [(0, 0)] * 40
    for k in range(8):
        sign = 1 if h[12 * k] >= 0 else -1
        chips[10 - k] = (7 * sign, -7 * sign)
    x = holtite.resample(chips, 8)
    assert x[24] == (2047, -2048)


@pytest.mark.parametrize("taps", [8, 10])
def test_legal_chips_stay_in_bound(taps):
    h = holtite.coefficients(taps)
    bound = (3 * max(sum(abs(h[p + 12 * k]) for k in range(taps)) for p in range(12)) + 1) >> 1
    for mod in range(3):
        x = transmit(random_words(60, seed=20 + mod), mod, True, taps)
        assert max(max(abs(i), abs(q)) for i, q in x) <= bound


# predistorter

def test_magnitude_bin():
    assert holtite.magnitude_bin((0, 0)) == 0
    assert holtite.magnitude_bin((31, 0)) == 0
    assert holtite.magnitude_bin((32, 0)) == 1
    assert holtite.magnitude_bin((-100, 60)) == 4
    assert holtite.magnitude_bin((-2048, -2048)) == 63
    assert holtite.magnitude_bin((2016, 0)) == 63
    assert holtite.magnitude_bin((2015, 0)) == 62


def test_gain_packing():
    assert holtite.pack_gain((1, 0)) == 1
    assert holtite.pack_gain((0, 1)) == 1 << 14
    assert holtite.pack_gain((-1, -1)) == (1 << 28) - 1
    assert holtite.pack_gain((4096, 0)) == 0x1000
    for gain in [(8191, -8192), (-8192, 8191), (-1, 0), (0, -1), (1234, -4321)]:
        assert holtite.unpack_gain(holtite.pack_gain(gain)) == gain


def test_bypass_is_quarter_rounded():
    x = [(i, q) for i in range(-2048, 2048) for q in (-2048, -3, -2, -1, 0, 1, 2, 2047)]
    dac = holtite.dpd(x, random_gains(3), random_gains(4), True)
    for sample, out in zip(x, dac):
        expected = tuple(max(-512, min(511, round_quarter(v))) for v in sample)
        assert out == expected


def test_dpd_uses_previous_sample():
    g0 = [(4096, 0)] * 64
    g1 = [(0, 0)] * 64
    g1[3] = (0, 4096)
    x = [(100, 0), (0, 0), (400, 0)]
    dac = holtite.dpd(x, g0, g1, False)
    assert dac == [(25, 0), (0, 25), (100, 0)]


def test_dpd_saturates():
    g0 = [(8191, 0)] * 64
    g1 = [(8191, 0)] * 64
    dac = holtite.dpd([(2047, -2048), (2047, -2048)], g0, g1, False)
    assert dac == [(511, -512), (511, -512)]

    g0 = [(-8192, 0)] * 64
    dac = holtite.dpd([(2047, -2048)], g0, g1, False)
    assert dac == [(-512, 511)]


def test_lane_and_capture_packing():
    samples = [(1, -1), (-2048, 2047), (5, 6), (-7, 0), (100, -100), (0, 0), (0, 0), (0, 0)]
    buses = holtite.lanes(samples, 12)
    assert buses[0] == (0x0001 | 0x800 << 12 | 0x005 << 24 | 0xFF9 << 36, 0xFFF | 0x7FF << 12 | 0x006 << 24)
    assert buses[1] == (100, 0xF9C)

    words_a, words_b = holtite.input_capture_words(samples)
    assert words_a[0] == 0x001 | 0xFFF << 12 | 0x800 << 24 | 0x7FF << 36
    assert words_b[0] == 0x005 | 0x006 << 12 | 0xFF9 << 24
    assert words_a[1] == 100 | 0xF9C << 12

    observed = [(1, -1), (-128, 127), (5, 6), (-7, 0)]
    assert holtite.observation_capture_words(observed) == [0xFF01 | 0x7F80 << 16 | 0x0605 << 32 | 0x00F9 << 48]


# power amplifier model

def test_pa_unity_is_quarter_rounded():
    dac = [(i, q) for i in range(-512, 512) for q in (-512, -1, 0, 1, 511)]
    z = holtite.pa(dac, UNITY_PA, 256, 0)
    for d, out in zip(dac, z):
        expected = tuple(max(-128, min(127, round_quarter(v))) for v in d)
        assert out == expected


def test_pa_rotation_and_gain():
    z = holtite.pa([(400, 0), (0, 400)], UNITY_PA, 0, 256)
    assert z == [(0, 100), (-100, 0)]

    table = [256 + 8 * r for r in range(47)] + [64]
    z = holtite.pa([(15, 0), (-16, 7), (200, 0), (500, 0), (511, 511), (-512, -512)], table, 256, 0)
    assert z == [(4, 0), (-4, 2), (69, 0), (127, 0), (32, 32), (-32, -32)]

    z = holtite.pa([(511, -512)], [1024] * 48, 256, 0)
    assert z == [(127, -128)]


# alignment

def block_capture(x, block):
    start = 4 * holtite.block_start_cycle(block)
    return start, x[start:start + 512]


@pytest.mark.parametrize("rotation", [(256, 0), (0, 256), (-256, 0), (0, -256), (181, 181)])
@pytest.mark.parametrize("lag", [0, 1, 17, 40, 63])
def test_alignment_finds_planted_lag(rotation, lag):
    x = transmit(random_words(60, seed=30), 2, False, 8)
    dac = holtite.dpd(x, None, None, True)
    observed = holtite.pa(dac, UNITY_PA, *rotation)

    start, xcap = block_capture(x, 1)
    zcap = observed[start - lag:start - lag + 512]
    found, metric, ok = holtite.align(xcap, zcap, 32)

    assert found == lag
    assert ok
    assert metric > max(holtite.align_metric(xcap, zcap, other) for other in range(64) if other != lag)


def test_alignment_metric_is_rotation_invariant():
    generator = random.Random(31)
    xcap = [(generator.choice([-5, 5]), generator.choice([-5, 5])) for _ in range(512)]
    zcap = [(generator.choice([-2, 3]), generator.choice([-2, 3])) for _ in range(512)]
    reference = [holtite.align_metric(xcap, zcap, lag) for lag in range(64)]
    for _ in range(3):
        zcap = [(-q, i) for i, q in zcap]
        assert [holtite.align_metric(xcap, zcap, lag) for lag in range(64)] == reference


def test_alignment_metric_values():
    xcap = [(5, -5)] * 512
    assert holtite.align_metric(xcap, [(1, -1)] * 512, 0) == 128
    assert holtite.align_metric(xcap, [(1, 1)] * 512, 0) == 128
    assert holtite.align_metric(xcap, [(1, 0)] * 512, 0) == 128
    assert holtite.align_metric(xcap, [(-1, 0)] * 512, 0) == 128
    zcap = [(1, -1)] * 32 + [(1, 1)] * 480
    assert holtite.align_metric(xcap, zcap, 0) == 64 + 32


def test_alignment_takes_smallest_of_equal_lags():
    pattern = [(5, 5), (-5, 5), (5, -5), (-5, -5), (5, 5), (5, 5), (-5, -5), (5, -5)]
    xcap = [pattern[n % 8] for n in range(512)]
    zcap = [pattern[(n - 3) % 8] for n in range(512)]
    lag, metric, ok = holtite.align(xcap, zcap, 0)
    assert lag == 3
    assert metric == 128
    assert holtite.align_metric(xcap, zcap, 11) == 128


def test_alignment_threshold():
    generator = random.Random(32)
    xcap = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(512)]
    zcap = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(512)]
    lag, metric, ok = holtite.align(xcap, zcap, 0)
    assert ok
    assert holtite.align(xcap, zcap, metric) == (lag, metric, True)
    assert holtite.align(xcap, zcap, metric + 1) == (lag, metric, False)


# lms

NORM = (4096, 0)
SHIFT = 12


def test_lms_zero_error_keeps_tables():
    generator = random.Random(40)
    zcap = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(512)]
    lag = 9
    xcap = [(0, 0)] * 512
    for n in range(512 - lag):
        xcap[n] = (16 * zcap[n + lag][0], 16 * zcap[n + lag][1])
    g0 = random_gains(41)
    g1 = random_gains(42)
    assert holtite.lms(xcap, zcap, lag, NORM, SHIFT, g0, g1) == (g0, g1)

    xcap[200] = (xcap[200][0] + 300, xcap[200][1])
    assert holtite.lms(xcap, zcap, lag, NORM, SHIFT, g0, g1) != (g0, g1)


def test_lms_single_update():
    xcap = [(0, 0)] * 512
    xcap[1] = (1000, 0)
    zcap = [(0, 0)] * 512
    g0 = [(4096, 0)] * 64
    g1 = [(0, 0)] * 64
    new_g0, new_g1 = holtite.lms(xcap, zcap, 0, NORM, SHIFT, g0, g1)

    expected = list(g0)
    expected[31] = (4096 + 244, 0)
    assert new_g0 == expected
    assert new_g1 == g1


def test_lms_arithmetic():
    xcap = [(0, 0)] * 512
    xcap[4] = (-700, 300)
    xcap[5] = (250, -90)
    zcap = [(0, 0)] * 512
    zcap[5 + 2] = (-3, 7)
    k = (4000, -600)
    shift = 5
    g0 = [(0, 0)] * 64
    g1 = [(0, 0)] * 64
    new_g0, new_g1 = holtite.lms(xcap, zcap, 2, k, shift, g0, g1)

    # n = 4: z = 0, so e = x(4)
    e4 = (-700, 300)
    d0_4 = ((e4[0] * -700 + e4[1] * 300 + 16) >> 5, (e4[1] * -700 - e4[0] * 300 + 16) >> 5)

    # n = 5: kz = ((4000 * -3 + 600 * 7 + 128) >> 8, (4000 * 7 - 600 * -3 + 128) >> 8)
    kz = ((-12000 + 4200 + 128) >> 8, (28000 + 1800 + 128) >> 8)
    assert kz == (-30, 116)
    e5 = (250 + 30, -90 - 116)
    d0_5 = ((e5[0] * 250 + e5[1] * -90 + 16) >> 5, (e5[1] * 250 - e5[0] * -90 + 16) >> 5)
    d1_5 = ((e5[0] * -700 + e5[1] * 300 + 16) >> 5, (e5[1] * -700 - e5[0] * 300 + 16) >> 5)

    # n = 6: e = 0 because x(6) and z(8) are zero
    bin4 = holtite.magnitude_bin(xcap[4])
    bin5 = holtite.magnitude_bin(xcap[5])
    assert (bin4, bin5) == (26, 9)
    expected_g0 = [(0, 0)] * 64
    expected_g0[bin4] = tuple(max(-8192, min(8191, v)) for v in d0_4)
    expected_g0[bin5] = d0_5
    expected_g1 = [(0, 0)] * 64
    expected_g1[bin4] = d1_5
    assert d0_4[0] > 8191
    assert new_g0 == expected_g0
    assert new_g1 == expected_g1


def test_lms_span_ignores_pair_zero_and_late_samples():
    generator = random.Random(43)
    xcap = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(512)]
    zcap = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(512)]
    g0 = random_gains(44)
    g1 = random_gains(45)
    reference = holtite.lms(xcap, zcap, 63, NORM, SHIFT, g0, g1)

    changed_x = list(xcap)
    changed_x[449:] = [(0, 0)] * 63
    changed_z = list(zcap)
    changed_z[:64] = [(0, 0)] * 64
    assert holtite.lms(changed_x, changed_z, 63, NORM, SHIFT, g0, g1) == reference

    changed_x[448] = (0, 0)
    assert holtite.lms(changed_x, changed_z, 63, NORM, SHIFT, g0, g1) != reference


def test_lms_saturates():
    xcap = [(2047, 2047)] * 512
    zcap = [(-128, -128)] * 512
    g0 = [(8000, -8000)] * 64
    g1 = [(8000, -8000)] * 64
    new_g0, new_g1 = holtite.lms(xcap, zcap, 0, (32767, 0), 0, g0, g1)
    bin_high = holtite.magnitude_bin((2047, 2047))
    assert new_g0[bin_high] == (8191, -8000)
    assert new_g1[bin_high] == (8191, -8000)
    assert new_g0[0] == (8000, -8000)


def test_adaptation_reduces_error():
    compression = [max(128, 256 - 4 * max(0, r - 8)) for r in range(48)]
    words = random_words(90, seed=50)
    x = transmit(words, 2, False, 8)
    g0 = [(4096, 0)] * 64
    g1 = [(0, 0)] * 64
    delay = 5

    def capture_error(g0, g1):
        dac = holtite.dpd(x, g0, g1, False)
        observed = [(0, 0)] * delay + holtite.pa(dac, compression, 256, 0)
        start, xcap = block_capture(x, 1)
        zcap = observed[start:start + 512]
        lag, metric, ok = holtite.align(xcap, zcap, 32)
        assert (lag, ok) == (delay, True)
        error = sum((xi - 16 * zi) ** 2 + (xq - 16 * zq) ** 2 for (xi, xq), (zi, zq) in zip(xcap, zcap[lag:]))
        return xcap, zcap, lag, error

    xcap, zcap, lag, first = capture_error(g0, g1)
    for _ in range(4):
        g0, g1 = holtite.lms(xcap, zcap, lag, NORM, SHIFT, g0, g1)
        xcap, zcap, lag, error = capture_error(g0, g1)
    assert error < first / 3

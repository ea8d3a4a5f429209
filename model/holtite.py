import functools

import coefficients as coefficient_table

BLOCK_CHIPS = 512
UNIQUE_WORD_CHIPS = 64
GROUP_CHIPS = 64
PILOT_CHIPS = 8
WORD_BITS = 64
BITS_PER_CHIP = {0: 1, 1: 2, 2: 4, 3: 4}
QAM_LEVELS = {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3}

CAPTURE_SAMPLES = 512
ALIGN_SAMPLES = 64
ALIGN_LAGS = 64
LMS_FIRST = 1
LMS_LAST = 448
BINS = 64
PA_BINS = 48
UNITY_GAIN = 4096


@functools.cache
def coefficient_tuple(taps):
    return tuple(coefficient_table.coefficients(taps))


def coefficients(taps):
    return list(coefficient_tuple(taps))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_pair(value, bits):
    return (saturate(value[0], bits), saturate(value[1], bits))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def golay(length=UNIQUE_WORD_CHIPS):
    a = [1]
    b = [1]
    while len(a) < length:
        a, b = a + b, a + [-v for v in b]
    return a, b


GOLAY_A64 = golay()[0]


def rotate(d, k):
    return [(d, 0), (0, d), (-d, 0), (0, -d)][k % 4]


def bpsk(bit, k):
    return rotate(-3 if bit else 3, k)


def golay_chip(index, k):
    return rotate(3 * GOLAY_A64[index], k)


def map_chip(bits, mod, k):
    if mod == 0:
        return bpsk(bits[0], k)
    if mod == 1:
        return (-2 if bits[0] else 2, -2 if bits[1] else 2)
    return (QAM_LEVELS[(bits[0], bits[1])], QAM_LEVELS[(bits[2], bits[3])])


def is_pilot(k, pilots):
    return pilots and k >= UNIQUE_WORD_CHIPS and k % GROUP_CHIPS >= GROUP_CHIPS - PILOT_CHIPS


def word_symbols(words, mod):
    width = BITS_PER_CHIP[mod]
    symbols = []
    for data, _ in words:
        for start in range(0, WORD_BITS, width):
            symbols.append(tuple((data >> (start + i)) & 1 for i in range(width)))
    return symbols


def flush_chips(blocks, taps):
    return taps + (5 - (BLOCK_CHIPS * blocks + taps) % 5) % 5


def frame_cycles(blocks, taps):
    chips = BLOCK_CHIPS * blocks + flush_chips(blocks, taps)
    return 3 * chips // 5


def frame_chips(words, mod, pilots, taps):
    if not words:
        raise ValueError("a frame starts only with a word available")
    for _, last in words[:-1]:
        if last:
            raise ValueError("tlast before the final word of a frame")

    # without tlast on the final word the frame is cut when the next word is needed
    ended = bool(words[-1][1])
    symbols = word_symbols(words, mod)
    position = 0
    chips = []

    while True:
        starved = False
        for k in range(BLOCK_CHIPS):
            if k < UNIQUE_WORD_CHIPS:
                chips.append(golay_chip(k, k))
            elif is_pilot(k, pilots):
                chips.append(golay_chip(k % GROUP_CHIPS - (GROUP_CHIPS - PILOT_CHIPS), k))
            elif position < len(symbols):
                chips.append(map_chip(symbols[position], mod, k))
                position += 1
            else:
                starved = not ended
                chips.append((0, 0))

        if starved or (ended and position == len(symbols)):
            break

    blocks = len(chips) // BLOCK_CHIPS
    chips.extend([(0, 0)] * flush_chips(blocks, taps))
    return chips


def data_chip_positions(pilots):
    return [k for k in range(UNIQUE_WORD_CHIPS, BLOCK_CHIPS) if not is_pilot(k, pilots)]


def first_chip_of_word(index, mod, pilots):
    positions = data_chip_positions(pilots)
    symbol = index * (WORD_BITS // BITS_PER_CHIP[mod])
    block, offset = divmod(symbol, len(positions))
    return BLOCK_CHIPS * block + positions[offset]


def frame_is_cut(words):
    return not words[-1][1]


def split_frames(stream):
    frames = []
    current = []
    for data, last in stream:
        current.append((data, int(bool(last))))
        if last:
            frames.append(current)
            current = []
    if current:
        frames.append(current)
    return frames


def cut_frame(words, available):
    if available < 1:
        raise ValueError("a frame starts only with a word available")
    if available >= len(words):
        return list(words)
    return [(data, 0) for data, _ in words[:available]]


def resample(chips, taps):
    h = coefficient_tuple(taps)
    cycles = 3 * len(chips) // 5
    samples = []
    for m in range(4 * cycles):
        centre = 5 * m // 12
        phase = 5 * m % 12
        total_i = 0
        total_q = 0
        for k in range(taps):
            j = centre - k
            if j < 0:
                break
            total_i += chips[j][0] * h[phase + 12 * k]
            total_q += chips[j][1] * h[phase + 12 * k]
        samples.append(saturate_pair(((total_i + 1) >> 1, (total_q + 1) >> 1), 12))
    return samples


def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + (min(a, b) >> 1)


def magnitude_bin(x):
    return min(BINS - 1, magnitude(x) >> 5)


def pack_gain(gain):
    gi, gq = gain
    return ((gq & 0x3FFF) << 14) | (gi & 0x3FFF)


def unpack_gain(word):
    gi = word & 0x3FFF
    gq = (word >> 14) & 0x3FFF
    if gi & 0x2000:
        gi -= 0x4000
    if gq & 0x2000:
        gq -= 0x4000
    return (gi, gq)


def dpd(x, g0, g1, bypass):
    if bypass:
        g0 = [(UNITY_GAIN, 0)] * BINS
        g1 = [(0, 0)] * BINS

    dac = []
    previous = (0, 0)
    for current in x:
        tap0 = multiply(current, g0[magnitude_bin(current)])
        tap1 = multiply(previous, g1[magnitude_bin(previous)])
        y = (tap0[0] + tap1[0], tap0[1] + tap1[1])
        dac.append(saturate_pair(((y[0] + 8192) >> 14, (y[1] + 8192) >> 14), 10))
        previous = current
    return dac


def pa(dac, gain_table, cos, sin):
    if len(gain_table) != PA_BINS:
        raise ValueError("the amplifier gain table has 48 entries")

    z = []
    for d in dac:
        g = gain_table[min(magnitude(d) >> 4, PA_BINS - 1)]
        rotated = multiply(d, (cos, sin))
        zi = saturate((g * rotated[0] + (1 << 17)) >> 18, 8)
        zq = saturate((g * rotated[1] + (1 << 17)) >> 18, 8)
        z.append((zi, zq))
    return z


def sign(value):
    return 1 if value >= 0 else -1


def sign_pair(value):
    return (sign(value[0]), sign(value[1]))


def align_metric(xcap, zcap, lag):
    r = (0, 0)
    for n in range(ALIGN_SAMPLES):
        term = multiply_conjugate(sign_pair(zcap[n + lag]), sign_pair(xcap[n]))
        r = (r[0] + term[0], r[1] + term[1])
    return magnitude(r)


def align(xcap, zcap, align_min):
    best_lag = 0
    best_metric = -1
    for lag in range(ALIGN_LAGS):
        metric = align_metric(xcap, zcap, lag)
        if metric > best_metric:
            best_lag = lag
            best_metric = metric
    return best_lag, best_metric, best_metric >= align_min


def lms(xcap, zcap, lag, k, shift, g0, g1):
    g0 = list(g0)
    g1 = list(g1)
    for n in range(LMS_FIRST, LMS_LAST + 1):
        x = xcap[n]
        x_previous = xcap[n - 1]
        z = zcap[n + lag]

        kz_product = multiply(k, z)
        kz = ((kz_product[0] + 128) >> 8, (kz_product[1] + 128) >> 8)
        e = saturate_pair((x[0] - kz[0], x[1] - kz[1]), 14)

        p0 = multiply_conjugate(e, x)
        p1 = multiply_conjugate(e, x_previous)
        d0 = saturate_pair((round_shift(p0[0], shift), round_shift(p0[1], shift)), 14)
        d1 = saturate_pair((round_shift(p1[0], shift), round_shift(p1[1], shift)), 14)

        bin0 = magnitude_bin(x)
        bin1 = magnitude_bin(x_previous)
        g0[bin0] = saturate_pair((g0[bin0][0] + d0[0], g0[bin0][1] + d0[1]), 14)
        g1[bin1] = saturate_pair((g1[bin1][0] + d1[0], g1[bin1][1] + d1[1]), 14)
    return g0, g1


def block_start_cycle(block):
    return 1536 * block // 5


def lanes(samples, bits):
    mask = (1 << bits) - 1
    buses = []
    for n in range(0, len(samples), 4):
        bus_i = 0
        bus_q = 0
        for lane, (si, sq) in enumerate(samples[n:n + 4]):
            bus_i |= (si & mask) << (bits * lane)
            bus_q |= (sq & mask) << (bits * lane)
        buses.append((bus_i, bus_q))
    return buses


def input_capture_words(xcap):
    words_a = []
    words_b = []
    for w in range(len(xcap) // 4):
        words = []
        for first in (4 * w, 4 * w + 2):
            word = 0
            for half, (xi, xq) in enumerate(xcap[first:first + 2]):
                word |= ((xq & 0xFFF) << 12 | (xi & 0xFFF)) << (24 * half)
            words.append(word)
        words_a.append(words[0])
        words_b.append(words[1])
    return words_a, words_b


def observation_capture_words(zcap):
    words = []
    for w in range(len(zcap) // 4):
        word = 0
        for lane, (zi, zq) in enumerate(zcap[4 * w:4 * w + 4]):
            word |= ((zq & 0xFF) << 8 | (zi & 0xFF)) << (16 * lane)
        words.append(word)
    return words

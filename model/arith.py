"""Bit-exact integer arithmetic of the Capon imaging engine.

Complex values are (re, im) integer tuples. Every function asserts the
bounds that the specification derives for its results, so an input or a
change that breaks one fails loudly instead of wrapping.
"""

import numpy as np

CHANNELS = 16
DIAG_ENTRIES = 8
CROSS_TERMS = 120
ENTRIES = DIAG_ENTRIES + CROSS_TERMS

SAMPLE_MIN = -(1 << 11)
SAMPLE_MAX = (1 << 11) - 1
STEER_MIN = -(1 << 15)
STEER_MAX = (1 << 15) - 1
LOAD_MIN = 1
LOAD_MAX = (1 << 16) - 1

RSQRT_MIN = 32
RSQRT_LIMIT = 1 << 23
NORM_LIMIT = 1 << 44


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def shift_word(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


# entry numbering

def cross_index(i, j):
    assert 0 <= j < i < CHANNELS
    return j * 15 - j * (j - 1) // 2 + (i - j - 1)


CROSS_PAIRS = [(i, j) for j in range(CHANNELS) for i in range(j + 1, CHANNELS)]

assert all(cross_index(i, j) == c for c, (i, j) in enumerate(CROSS_PAIRS))


def entry_channels(e):
    assert 0 <= e < ENTRIES
    if e < DIAG_ENTRIES:
        return ('diag', e)
    i, j = CROSS_PAIRS[e - DIAG_ENTRIES]
    return ('cross', i, j)


# covariance products

def check_sample(sample):
    re, im = sample
    assert SAMPLE_MIN <= re <= SAMPLE_MAX, sample
    assert SAMPLE_MIN <= im <= SAMPLE_MAX, sample


def cov_products(samples):
    assert len(samples) == CHANNELS
    for sample in samples:
        check_sample(sample)

    products = []
    for m in range(DIAG_ENTRIES):
        i_even, q_even = samples[2 * m]
        i_odd, q_odd = samples[2 * m + 1]
        products.append((i_even * i_even + q_even * q_even,
                         i_odd * i_odd + q_odd * q_odd))

    for i, j in CROSS_PAIRS:
        i_i, q_i = samples[i]
        i_j, q_j = samples[j]
        products.append((i_i * i_j + q_i * q_j, q_i * i_j - i_i * q_j))

    for re, im in products:
        assert -(1 << 23) <= re <= (1 << 23) and -(1 << 23) <= im <= (1 << 23)
    return products


def accumulate(sums, products):
    if sums is None:
        return list(products)
    out = []
    for (sum_re, sum_im), (re, im) in zip(sums, products):
        out.append((sum_re + re, sum_im + im))
        assert fits_signed(sum_re + re, 32) and fits_signed(sum_im + im, 32)
    return out


# loading and normalization

def diagonal_sums(entries):
    diag = []
    for m in range(DIAG_ENTRIES):
        diag.extend(entries[m])
    return diag


def normalize_gate(entries, load_f, written=True):
    assert LOAD_MIN <= load_f <= LOAD_MAX
    if not written:
        entries = [(0, 0)] * ENTRIES
    assert len(entries) == ENTRIES
    for re, im in entries:
        assert fits_signed(re, 32) and fits_signed(im, 32)

    sums = diagonal_sums(entries)
    assert min(sums) >= 0
    largest = max(sums)
    zero = largest == 0
    if zero:
        exponent = 0
        shift = 0
    else:
        exponent = largest.bit_length() - 1
        shift = exponent - 21
    assert 0 <= exponent <= 30

    norm_diag = [shift_word(v, shift) for v in sums]
    cross = [(shift_word(re, shift), shift_word(im, shift))
             for re, im in entries[DIAG_ENTRIES:]]
    for v in norm_diag:
        assert fits_signed(v, 24)
    for re, im in cross:
        assert fits_signed(re, 24) and fits_signed(im, 24)

    top = (1 << 21) if zero else max(norm_diag)
    assert (1 << 21) <= top < (1 << 22)
    lam = (top * load_f) >> 16
    assert 32 <= lam < (1 << 22)

    diag = [v + lam for v in norm_diag]
    for v in diag:
        assert lam <= v < (1 << 23)

    return dict(diag=diag, cross=cross, lam=lam, shift=shift, zero=zero,
                written=written, norm_diag=norm_diag, exponent=exponent)


# reciprocal square root

def rsqrt(d, trace=False):
    assert RSQRT_MIN <= d < RSQRT_LIMIT, d
    p = d.bit_length() - 1
    e = p >> 1
    k = p & 1
    x = d << (22 - 2 * e)
    assert (1 << 22) <= x < (1 << 24)

    fraction = (x >> k) - (1 << 22)
    assert 0 <= fraction < (1 << 22)
    half_log = ((k << 22) + fraction) >> 1
    y = (1 << 22) - (half_log >> 1)
    seeds = [y]

    for _ in range(2):
        y2 = (y * y) >> 22
        xy2 = (x * y2) >> 22
        h = 3 * (1 << 22) - xy2
        assert h > 0
        y = (y * h) >> 23
        assert 0 < y <= (1 << 22)
        seeds.append(y)

    r = (y << 4) >> e
    assert 0 < r < (1 << 24)
    if trace:
        return r, dict(x=x, e=e, k=k, steps=seeds)
    return r


# factorization

def cholesky(diag, cross, lam, strict=True):
    assert len(diag) == CHANNELS and len(cross) == CROSS_TERMS
    assert 32 <= lam < (1 << 22)

    def a_entry(i, j):
        return cross[cross_index(i, j)]

    L = {}
    r = []
    pivots = []
    clamp = False
    saturated = 0
    peak = 0

    for j in range(CHANNELS):
        d = diag[j]
        assert lam <= d < (1 << 23)
        for k in range(j):
            re, im = L[(j, k)]
            d -= (re * re + im * im) >> 22
            peak = max(peak, abs(d))
            assert fits_signed(d, 28)
        assert d <= diag[j]
        if d < lam:
            d = lam
            clamp = True
        pivots.append(d)
        r_j = rsqrt(d)
        r.append(r_j)

        for i in range(j + 1, CHANNELS):
            s_re, s_im = a_entry(i, j)
            for k in range(j):
                re_i, im_i = L[(i, k)]
                re_j, im_j = L[(j, k)]
                s_re -= (re_i * re_j + im_i * im_j) >> 22
                s_im -= (im_i * re_j - re_i * im_j) >> 22
                peak = max(peak, abs(s_re), abs(s_im))
                assert fits_signed(s_re, 28) and fits_signed(s_im, 28)
            re = (s_re * r_j) >> 15
            im = (s_im * r_j) >> 15
            if not (fits_signed(re, 24) and fits_signed(im, 24)):
                saturated += 1
            L[(i, j)] = (saturate(re, 24), saturate(im, 24))

    assert not (strict and saturated), 'factor saturated'
    return dict(L=L, r=r, clamp=clamp, pivots=pivots, saturated=saturated,
                peak=peak)


# forward substitution

def check_steering(a):
    assert len(a) == CHANNELS
    for re, im in a:
        assert STEER_MIN <= re <= STEER_MAX and STEER_MIN <= im <= STEER_MAX


def solve(L, r, a, trace=False, strict=True):
    check_steering(a)
    b = [tuple(v) for v in a]
    y = [None] * CHANNELS
    used_b = [None] * CHANNELS
    saturated = 0
    peak = 0

    for j in range(CHANNELS):
        used_b[j] = b[j]
        re_b, im_b = b[j]
        re_y = (re_b * r[j]) >> 15
        im_y = (im_b * r[j]) >> 15
        if not (fits_signed(re_y, 28) and fits_signed(im_y, 28)):
            saturated += 1
        y[j] = (saturate(re_y, 28), saturate(im_y, 28))
        re_y, im_y = y[j]

        for i in range(j + 1, CHANNELS):
            re_l, im_l = L[(i, j)]
            re_p = (re_l * re_y - im_l * im_y) >> 22
            im_p = (re_l * im_y + im_l * re_y) >> 22
            re_n = b[i][0] - re_p
            im_n = b[i][1] - im_p
            peak = max(peak, abs(re_n), abs(im_n))
            if not (fits_signed(re_n, 28) and fits_signed(im_n, 28)):
                saturated += 1
            b[i] = (saturate(re_n, 28), saturate(im_n, 28))

    assert not (strict and saturated), 'solver state saturated'

    norm = 0
    for re_y, im_y in y:
        norm += (re_y * re_y + im_y * im_y) >> 10
    assert 0 <= norm < NORM_LIMIT
    zero_norm = norm == 0
    if zero_norm:
        norm = 1

    if trace:
        return norm, zero_norm, dict(y=y, b=used_b, saturated=saturated,
                                     peak=peak)
    return norm, zero_norm


def solve_many(L, r, vectors, strict=True):
    """Forward substitution of many steering vectors at once, bit for bit as
    solve(). Every intermediate stays below 2^57, so int64 is exact."""
    a = np.asarray(vectors, dtype=np.int64)
    assert a.ndim == 3 and a.shape[1:] == (CHANNELS, 2)
    assert a.min(initial=0) >= STEER_MIN and a.max(initial=0) <= STEER_MAX
    low = -(1 << 27)
    high = (1 << 27) - 1
    b_re = a[:, :, 0].copy()
    b_im = a[:, :, 1].copy()
    saturated = 0
    norm = np.zeros(a.shape[0], dtype=np.int64)

    for j in range(CHANNELS):
        re_y = (b_re[:, j] * r[j]) >> 15
        im_y = (b_im[:, j] * r[j]) >> 15
        saturated += int(np.count_nonzero((re_y < low) | (re_y > high)))
        saturated += int(np.count_nonzero((im_y < low) | (im_y > high)))
        re_y = np.clip(re_y, low, high)
        im_y = np.clip(im_y, low, high)
        norm += (re_y * re_y + im_y * im_y) >> 10

        for i in range(j + 1, CHANNELS):
            re_l, im_l = L[(i, j)]
            re_n = b_re[:, i] - ((re_l * re_y - im_l * im_y) >> 22)
            im_n = b_im[:, i] - ((re_l * im_y + im_l * re_y) >> 22)
            saturated += int(np.count_nonzero((re_n < low) | (re_n > high)))
            saturated += int(np.count_nonzero((im_n < low) | (im_n > high)))
            b_re[:, i] = np.clip(re_n, low, high)
            b_im[:, i] = np.clip(im_n, low, high)

    assert not (strict and saturated), 'solver state saturated'
    assert norm.min(initial=0) >= 0 and norm.max(initial=0) < NORM_LIMIT
    zero_norm = norm == 0
    norm[zero_norm] = 1
    return [int(v) for v in norm], [bool(v) for v in zero_norm]


# brightness

def brightness(norm, shift, trace=False):
    assert 1 <= norm < NORM_LIMIT
    assert -21 <= shift <= 9
    q = norm.bit_length() - 1
    if q >= 27:
        mx = norm >> (q - 27)
    else:
        mx = norm << (27 - q)
    assert (1 << 27) <= mx < (1 << 28)

    z = (1 << 28) - (mx - (1 << 27))
    steps = [z]
    for _ in range(4):
        t = (mx * z) >> 27
        u = (1 << 29) - t
        assert u > 0
        z = (z * u) >> 28
        steps.append(z)

    if z >= (1 << 28):
        exponent = 42 + shift - q
        mantissa = 0
    else:
        z = max(z, 1 << 27)
        exponent = 41 + shift - q
        mantissa = z - (1 << 27)
    assert -23 <= exponent <= 51
    assert 0 <= mantissa < (1 << 27)
    if trace:
        return exponent, mantissa, dict(q=q, mx=mx, steps=steps)
    return exponent, mantissa


def brightness_value(exponent, mantissa):
    return 2.0 ** exponent * (1.0 + mantissa / float(1 << 27))


# output and memory words

def pixel_word(gate, pixel, gate_flag, zero_norm, exponent, mantissa):
    assert 0 <= gate < 16 and 0 <= pixel < 256
    assert -23 <= exponent <= 51 and 0 <= mantissa < (1 << 27)
    return ((gate << 44) | (pixel << 36) | (int(bool(gate_flag)) << 35)
            | (int(bool(zero_norm)) << 34) | ((exponent + 64) << 27)
            | mantissa)


def unpack_pixel_word(word):
    assert 0 <= word < (1 << 48)
    return dict(gate=word >> 44, pixel=(word >> 36) & 0xFF,
                gate_flag=(word >> 35) & 1, zero_norm=(word >> 34) & 1,
                exponent=((word >> 27) & 0x7F) - 64,
                mantissa=word & ((1 << 27) - 1))


def to_unsigned(value, bits):
    assert fits_signed(value, bits)
    return value & ((1 << bits) - 1)


def to_signed(field, bits):
    field &= (1 << bits) - 1
    if field >> (bits - 1):
        return field - (1 << bits)
    return field


def factor_word(entry):
    re, im = entry
    return to_unsigned(re, 24) | (to_unsigned(im, 24) << 24)


def rsqrt_word(r):
    assert 0 <= r < (1 << 24)
    return r


def diag_word(value):
    assert 0 <= value < (1 << 23)
    return value


def steer_word(element):
    re, im = element
    return to_unsigned(re, 16) | (to_unsigned(im, 16) << 16)


def steer_element(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def loaded_words(loaded):
    """The loaded matrix as the loading unit streams it: 16 diagonals, then
    the cross terms in order of c."""
    words = [diag_word(v) for v in loaded['diag']]
    words.extend(factor_word(entry) for entry in loaded['cross'])
    return words


def factor_words(factor):
    """Factor words by solver operation, ('rsq', j, j) or ('mac', i, j)."""
    words = {}
    for j in range(CHANNELS):
        words[('rsq', j, j)] = rsqrt_word(factor['r'][j])
        for i in range(j + 1, CHANNELS):
            words[('mac', i, j)] = factor_word(factor['L'][(i, j)])
    return words

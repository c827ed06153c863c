import hashlib
import random

import numpy as np
import pytest

from model import arith
from model import capon_model as cm


def random_snapshot(rng, amplitude=2048):
    return [(rng.randint(-amplitude, amplitude - 1),
             rng.randint(-amplitude, amplitude - 1)) for _ in range(16)]


def gate_sums(snapshots):
    sums = None
    for snapshot in snapshots:
        sums = arith.accumulate(sums, arith.cov_products(snapshot))
    return sums


def run_gate(snapshots, load_f, vectors):
    loaded = arith.normalize_gate(gate_sums(snapshots), load_f)
    factor = arith.cholesky(loaded['diag'], loaded['cross'], loaded['lam'])
    pixels = []
    for a in vectors:
        norm, zero_norm, trace = arith.solve(factor['L'], factor['r'], a,
                                             trace=True)
        exponent, mantissa = arith.brightness(norm, loaded['shift'])
        pixels.append(dict(norm=norm, zero_norm=zero_norm, trace=trace,
                           exponent=exponent, mantissa=mantissa))
    return loaded, factor, pixels


def capon_double(snapshots, loaded, a):
    x = np.array([[complex(*v) for v in s] for s in snapshots])
    covariance = x.T @ x.conj()
    covariance += loaded['lam'] * 2.0 ** loaded['shift'] * np.eye(16)
    steering = np.array([complex(*v) for v in a]) / 2.0 ** 15
    return 1.0 / np.real(steering.conj() @ np.linalg.solve(covariance, steering))


def alternating_vector():
    return [(-32768, -32768) if i % 2 == 0 else (32767, 32767)
            for i in range(16)]


def factor_peaks(factor, pixels):
    return dict(
        partial=factor['peak'],
        factor=max(max(abs(v) for v in entry) for entry in factor['L'].values()),
        rsqrt=max(factor['r']),
        y=max(max(abs(v) for v in entry)
              for p in pixels for entry in p['trace']['y']),
        state=max(p['trace']['peak'] for p in pixels),
        norm=max(p['norm'] for p in pixels))


def check_widths(peaks):
    assert peaks['partial'] < 1 << 27
    assert peaks['factor'] < 1 << 23
    assert peaks['rsqrt'] < 1 << 24
    assert peaks['y'] < 1 << 27
    assert peaks['state'] < 1 << 27
    assert peaks['norm'] < 1 << 44


# numbering and products

def test_cross_index_order():
    assert arith.cross_index(1, 0) == 0
    assert arith.cross_index(15, 0) == 14
    assert arith.cross_index(2, 1) == 15
    assert arith.cross_index(15, 14) == 119
    assert arith.entry_channels(3) == ('diag', 3)
    assert arith.entry_channels(8) == ('cross', 1, 0)
    assert arith.entry_channels(127) == ('cross', 15, 14)
    seen = {arith.entry_channels(e) for e in range(128)}
    assert len(seen) == 128


def test_products_are_x_conj_x():
    rng = random.Random(1)
    samples = random_snapshot(rng)
    x = [complex(*s) for s in samples]
    products = arith.cov_products(samples)
    for e, (re, im) in enumerate(products):
        kind = arith.entry_channels(e)
        if kind[0] == 'diag':
            m = kind[1]
            assert re == samples[2 * m][0] ** 2 + samples[2 * m][1] ** 2
            assert im == samples[2 * m + 1][0] ** 2 + samples[2 * m + 1][1] ** 2
        else:
            value = x[kind[1]] * x[kind[2]].conjugate()
            assert (re, im) == (value.real, value.imag)


def test_sample_range_is_enforced():
    samples = [(0, 0)] * 16
    samples[5] = (2048, 0)
    with pytest.raises(AssertionError):
        arith.cov_products(samples)


# extreme gates

def test_full_scale_255_pulses():
    snapshots = [[(-2048, -2048)] * 16] * 255
    sums = gate_sums(snapshots)
    assert sums[0] == (255 << 23, 255 << 23)
    assert sums[8] == (255 << 23, 0)

    for load_f in (1, 65535):
        loaded, factor, pixels = run_gate(
            snapshots, load_f,
            [alternating_vector(), [(-32768, -32768)] * 16])
        assert loaded['exponent'] == 30 and loaded['shift'] == 9
        assert max(loaded['norm_diag']) == 255 << 14
        check_widths(factor_peaks(factor, pixels))


def test_sums_past_255_pulses_overflow_loudly():
    snapshots = [[(-2048, -2048)] * 16] * 256
    with pytest.raises(AssertionError):
        gate_sums(snapshots)


@pytest.mark.parametrize('samples', [
    [(1, 0)] * 16,
    [(1, 1)] * 16,
    [(0, -1)] + [(0, 0)] * 15,
])
def test_single_pulse_of_one_lsb_at_smallest_load(samples):
    vectors = [alternating_vector(), [(-32768, -32768)] * 16,
               cm.plane_wave(0.3)]
    loaded, factor, pixels = run_gate([samples], 1, vectors)
    assert loaded['lam'] == 32
    assert loaded['shift'] == -21 or loaded['shift'] == -20
    assert min(factor['pivots']) >= 32
    check_widths(factor_peaks(factor, pixels))


def test_all_zero_gate():
    loaded, factor, pixels = run_gate([[(0, 0)] * 16] * 3, 4096,
                                      [cm.plane_wave(0.0)])
    assert loaded['zero'] and loaded['shift'] == 0
    assert loaded['lam'] == (1 << 21) * 4096 >> 16
    assert all(d == loaded['lam'] for d in factor['pivots'])
    assert all(entry == (0, 0) for entry in factor['L'].values())
    assert not factor['clamp']

    unwritten = arith.normalize_gate(gate_sums([random_snapshot(random.Random(2))]),
                                     4096, written=False)
    assert unwritten['zero'] and unwritten['diag'] == loaded['diag']


def test_rank_one_gate():
    phase = np.pi * 0.25 * np.arange(16)
    snapshot = [(round(2000 * np.cos(t)), round(2000 * np.sin(t))) for t in phase]
    vectors = [cm.plane_wave(0.25), cm.plane_wave(-0.5), alternating_vector()]
    loaded, factor, pixels = run_gate([snapshot] * 40, 64, vectors)
    check_widths(factor_peaks(factor, pixels))
    assert min(factor['pivots']) >= loaded['lam']

    value = [arith.brightness_value(p['exponent'], p['mantissa']) for p in pixels]
    assert value[0] > 100 * value[1]


def test_clamp_on_indefinite_input():
    lam = 32
    diag = [lam + 100] * 16
    cross = [(0, 0)] * 120
    cross[arith.cross_index(1, 0)] = (1000, 0)
    factor = arith.cholesky(diag, cross, lam)
    assert factor['clamp'] and factor['pivots'][1] == lam


def test_zero_steering_vector():
    loaded, factor, pixels = run_gate([random_snapshot(random.Random(3))] * 4,
                                      100, [cm.zero_steering()])
    pixel = pixels[0]
    assert pixel['zero_norm'] and pixel['norm'] == 1
    assert pixel['exponent'] == 42 + loaded['shift'] and pixel['mantissa'] == 0
    word = arith.pixel_word(3, 7, 0, True, pixel['exponent'], pixel['mantissa'])
    assert (word >> 34) & 1 == 1


def weak_directions(snapshots):
    x = np.array([[complex(*v) for v in s] for s in snapshots])
    _, vectors = np.linalg.eigh(x.T @ x.conj())
    out = [alternating_vector(), [(-32768, -32768)] * 16]
    for n in range(3):
        v = vectors[:, n] / np.abs(vectors[:, n]).max()
        for scale in (1.0, 1.414):
            out.append([(max(-32768, min(32767, round(e.real * scale * 32767))),
                         max(-32768, min(32767, round(e.imag * scale * 32767))))
                        for e in v])
    return out


def test_widths_on_extreme_and_random_gates():
    rng = random.Random(4)
    cases = [[[(-2048, -2048)] * 16] * 255, [[(-2048, -2048)] * 16],
             [[(1, 0)] * 16], [[(1, 1)] * 16], [[(1, 0)] + [(0, 0)] * 15]]
    for _ in range(20):
        pulses = rng.choice([1, 2, 4, 8, 15, 16, 17, 64])
        amplitude = rng.choice([1, 3, 100, 2048])
        cases.append([random_snapshot(rng, amplitude) for _ in range(pulses)])

    worst = dict(partial=0, factor=0, rsqrt=0, y=0, state=0, norm=0)
    exponents = []
    clamps = 0
    for load_f in (1, 2, 64, 65535):
        for snapshots in cases:
            loaded, factor, pixels = run_gate(snapshots, load_f,
                                              weak_directions(snapshots))
            peaks = factor_peaks(factor, pixels)
            check_widths(peaks)
            worst = {key: max(worst[key], peaks[key]) for key in worst}
            clamps += factor['clamp']
            exponents.extend(p['exponent'] for p in pixels)
    limits = dict(partial=27, factor=23, rsqrt=24, y=27, state=27, norm=44)
    for key, bits in limits.items():
        print('%s: peak %d, limit 2^%d, margin %.2f' % (
            key, worst[key], bits, 2.0 ** bits / worst[key]))
    print('exponent: %d to %d, clamped gates %d of %d' % (
        min(exponents), max(exponents), clamps, 4 * len(cases)))


# reciprocal square root and reciprocal

def rsqrt_all():
    d = np.arange(32, 1 << 23, dtype=np.int64)
    p = np.zeros_like(d)
    for bit in range(5, 23):
        p[d >= (1 << bit)] = bit
    e = p >> 1
    k = p & 1
    x = d << (22 - 2 * e)
    y = (1 << 22) - ((((k << 22) + (x >> k) - (1 << 22)) >> 1) >> 1)
    seed = y.copy()
    for _ in range(2):
        y2 = (y * y) >> 22
        y = (y * (3 * (1 << 22) - ((x * y2) >> 22))) >> 23
    return d, x, seed, y, (y << 4) >> e


def test_rsqrt_every_input():
    d, x, seed, y, r = rsqrt_all()
    assert y.max() <= 1 << 22 and r.max() < 1 << 24 and r.min() > 0

    seed_error = seed / (2.0 ** 22 / np.sqrt(x / 2.0 ** 22)) - 1
    error = r / (2.0 ** 26 / np.sqrt(d)) - 1
    assert 0 <= seed_error.min() and seed_error.max() < 0.09
    assert -2.5e-4 < error.min() and error.max() < 1e-6

    rng = random.Random(5)
    for index in [0, 1, len(d) - 1] + [rng.randrange(len(d)) for _ in range(3000)]:
        assert arith.rsqrt(int(d[index])) == int(r[index])


def test_rsqrt_exact_points():
    assert arith.rsqrt(1 << 22) == 1 << 15
    assert arith.rsqrt(1 << 20) == 1 << 16
    assert arith.rsqrt(1 << 6) == 1 << 23
    with pytest.raises(AssertionError):
        arith.rsqrt(31)
    with pytest.raises(AssertionError):
        arith.rsqrt(1 << 23)


def test_reciprocal():
    rng = random.Random(6)
    norms = [1, 2, 3, (1 << 27) - 1, 1 << 27, (1 << 27) + 1, (1 << 28) - 1,
             (1 << 44) - 1] + [rng.randrange(1, 1 << 44) for _ in range(3000)]
    worst = 0.0
    worst_truncated = 0.0
    for norm in norms:
        exponent, mantissa, trace = arith.brightness(norm, 0, trace=True)
        value = arith.brightness_value(exponent, mantissa)
        worst = max(worst, abs(value * norm / 2.0 ** 42 - 1))
        truncated = trace['mx'] << trace['q'] >> 27
        worst_truncated = max(worst_truncated,
                              abs(value * truncated / 2.0 ** 42 - 1))
    assert worst_truncated < 2.0 ** -27
    assert worst < 2.0 ** -26

    assert arith.brightness(1 << 27, 0) == (15, 0)
    assert arith.brightness(1, -21) == (21, 0)
    assert arith.brightness((1 << 44) - 1, -21)[0] == -23


# two forms of the solver

def test_solve_many_matches_solve():
    rng = random.Random(7)
    for pulses in (1, 5, 40):
        snapshots = [random_snapshot(rng, 1000) for _ in range(pulses)]
        loaded = arith.normalize_gate(gate_sums(snapshots), rng.randint(1, 5000))
        factor = arith.cholesky(loaded['diag'], loaded['cross'], loaded['lam'])
        vectors = cm.ula_steering(32) + [cm.zero_steering(), alternating_vector()]
        norms, zero_norm = arith.solve_many(factor['L'], factor['r'], vectors)
        for a, norm, flag in zip(vectors, norms, zero_norm):
            assert arith.solve(factor['L'], factor['r'], a) == (norm, flag)


# against double precision

def relative_errors(rng, pulses, load_f, amplitude, trials, sources=2):
    errors = []
    for _ in range(trials):
        directions = [rng.uniform(-1, 1) for _ in range(sources)]
        snapshots = []
        for _ in range(pulses):
            noise = np.array([complex(rng.gauss(0, 1), rng.gauss(0, 1))
                              for _ in range(16)])
            signal = sum(3.0 * complex(rng.gauss(0, 1), rng.gauss(0, 1))
                         * np.exp(2j * np.pi * 0.5 * np.arange(16) * s)
                         for s in directions)
            x = (noise + signal) * amplitude
            snapshots.append([(max(-2048, min(2047, round(v.real))),
                               max(-2048, min(2047, round(v.imag))))
                              for v in x])
        vectors = [cm.plane_wave(rng.uniform(-1, 1)) for _ in range(8)]
        loaded, factor, pixels = run_gate(snapshots, load_f, vectors)
        for a, pixel in zip(vectors, pixels):
            value = arith.brightness_value(pixel['exponent'], pixel['mantissa'])
            errors.append(value / capon_double(snapshots, loaded, a) - 1)
    return np.array(errors)


@pytest.mark.parametrize('pulses, load_f, amplitude, limit', [
    (255, 6554, 400.0, 6e-4),
    (64, 655, 200.0, 3e-3),
    (64, 1, 200.0, 5e-3),
    (16, 655, 50.0, 6e-3),
    (15, 4096, 200.0, 3e-3),
    (15, 256, 200.0, 0.02),
    (15, 64, 200.0, 0.1),
    (15, 1, 200.0, 4.0),
    (4, 256, 200.0, 0.025),
    (4, 64, 200.0, 0.07),
    (4, 1, 200.0, 1.5),
])
def test_brightness_against_double(pulses, load_f, amplitude, limit):
    errors = relative_errors(random.Random(pulses * 7 + load_f), pulses,
                             load_f, amplitude, trials=6)
    print('pulses %d F %d: mean %.3g, rms %.3g, max |e| %.3g' % (
        pulses, load_f, errors.mean(), np.sqrt((errors ** 2).mean()),
        np.abs(errors).max()))
    assert np.abs(errors).max() < limit


# registers

def test_register_reset_values():
    model = cm.CaponModel()
    expected = {cm.ID: 0xCA901106, cm.CTRL: 0, cm.STATUS: 0, cm.WIN_START: 0,
                cm.PULSES: 1, cm.LOAD: 0x100, cm.GATE_FLAGS: 0, cm.FRAMES: 0}
    for offset, value in expected.items():
        assert model.read(offset) == cm.Response(True, value)
    assert cm.CaponModel(lanes=8).read(cm.ID).data == 0xCA901108


def test_register_errors():
    model = cm.CaponModel()
    assert model.write(cm.PULSES, 20).ok
    assert model.write(cm.LOAD, 300).ok
    assert not model.write(cm.PULSES, 0).ok
    assert not model.write(cm.PULSES, 0x100).ok
    assert not model.write(cm.LOAD, 0).ok
    assert not model.write(cm.LOAD, 0x10000).ok
    assert model.read(cm.PULSES).data == 20 and model.read(cm.LOAD).data == 300

    for address in (0x20, 0xFC, 0x02, 0x100, 0x7FFC, 0xC000, 0xFFFC):
        assert not model.read(address).ok
        assert not model.write(address, 1).ok
    assert not model.read(cm.PULSES, size=1).ok
    assert not model.write(cm.WIN_START, 5, size=0).ok
    assert model.read(cm.WIN_START).data == 0

    model.set_core_reset(True)
    assert not model.read(cm.ID).ok
    assert not model.write(0x8000, 1).ok
    model.set_core_reset(False)
    assert model.read(cm.PULSES).data == 1


def test_control_and_steering_access():
    model = cm.CaponModel()
    assert model.write(cm.CTRL, cm.CTRL_CONT | cm.CTRL_IRQ_EN).ok
    assert model.read(cm.CTRL).data == cm.CTRL_CONT | cm.CTRL_IRQ_EN
    model.start()
    assert model.read(cm.CTRL).data & cm.CTRL_START == 0
    assert model.read(cm.STATUS).data == cm.STATUS_BUSY

    assert model.write(0x8000 + 64 * 255 + 4 * 15, 0x8000FFFF).ok
    assert model.read(0xBFFC).data == 0x8000FFFF
    assert model.steering[255][15] == (-1, -32768)

    model.reset()
    assert model.read(0xBFFC).data == 0x8000FFFF
    assert model.read(cm.STATUS).data == 0


# frame sequence

def frame_model(win_start=0, pulses=2, load_f=1000, cont=False):
    model = cm.CaponModel()
    model.load_steering(cm.ula_steering())
    assert model.write(cm.WIN_START, win_start).ok
    assert model.write(cm.PULSES, pulses).ok
    assert model.write(cm.LOAD, load_f).ok
    if cont:
        assert model.write(cm.CTRL, cm.CTRL_CONT).ok
    model.start()
    return model


def random_pulses(rng, pulses, gates, amplitude=2048):
    return [[random_snapshot(rng, amplitude) for _ in range(gates)]
            for _ in range(pulses)]


def test_frame_window_and_output_order():
    rng = random.Random(10)
    pulses = random_pulses(rng, 3, 24)
    model = frame_model(win_start=5, pulses=3)
    beats = cm.beat_stream(pulses, lead=11) + cm.pulse_beats(pulses[0])
    result = model.frame(beats)

    assert result.complete and not result.stream_err
    assert result.consumed == 11 + 2 * 24 * 8 + 21 * 8
    for g in range(16):
        expected = gate_sums([pulse[5 + g] for pulse in pulses])
        assert result.gates[g]['entries'] == expected
    assert len(result.pixels) == 4096
    fields = [arith.unpack_pixel_word(w) for w in result.pixels]
    assert [(f['gate'], f['pixel']) for f in fields] == \
        [(g, p) for g in range(16) for p in range(256)]
    assert result.status == cm.STATUS_DONE and model.read(cm.FRAMES).data == 1
    assert not model.irq


def test_frame_digest():
    rng = random.Random(11)
    model = frame_model(win_start=1, pulses=4, load_f=2000)
    result = model.frame(cm.beat_stream(random_pulses(rng, 4, 17, 500)))
    digest = hashlib.sha256(b''.join(w.to_bytes(6, 'big')
                                     for w in result.pixels)).hexdigest()
    assert digest == FRAME_DIGEST


FRAME_DIGEST = 'a0008d0dd1a58fad98435fca5c514f6c563bd3828a66f08684c6381729618214'


def test_long_pulse_is_not_an_error():
    rng = random.Random(12)
    pulses = random_pulses(rng, 2, 272, amplitude=8)
    model = frame_model(win_start=255, pulses=2)
    result = model.frame(cm.beat_stream(pulses))
    assert result.complete and not result.stream_err
    assert all(g['written'] for g in result.gates)
    assert result.gates[15]['entries'] == gate_sums([p[270] for p in pulses])


def test_short_pulse_drops_partial_gate():
    rng = random.Random(13)
    pulses = random_pulses(rng, 3, 16)
    short = cm.pulse_beats(pulses[0], length=6 * 8 + 5)
    beats = short + cm.pulse_beats(pulses[1]) + cm.pulse_beats(pulses[2])
    model = frame_model(pulses=3)
    result = model.frame(beats)

    assert result.complete and result.stream_err
    assert result.consumed == len(beats)
    assert result.gates[5]['snapshots'] == 3
    assert result.gates[6]['snapshots'] == 2
    assert result.gates[6]['entries'] == gate_sums([pulses[1][6], pulses[2][6]])
    assert model.read(cm.STATUS).data & cm.STATUS_STREAM_ERR
    assert model.write(cm.STATUS, cm.STATUS_STREAM_ERR).ok
    assert model.read(cm.STATUS).data == cm.STATUS_DONE


def test_end_of_last_pulse_leaves_beats_for_next_frame():
    rng = random.Random(14)
    pulses = random_pulses(rng, 4, 20)
    beats = cm.beat_stream(pulses)
    model = frame_model(win_start=2, pulses=2, cont=True)
    first = model.frame(beats)
    assert first.consumed == 20 * 8 + 18 * 8

    # the next frame drops the rest of pulse 2 and starts at pulse 3
    second = model.frame(beats[first.consumed:])
    assert second.complete and not second.stream_err
    assert second.consumed == 2 * 8 + 20 * 8 + 18 * 8
    assert second.gates[0]['entries'] == gate_sums([p[2] for p in pulses[2:]])
    assert model.read(cm.FRAMES).data == 2
    assert model.read(cm.STATUS).data & cm.STATUS_BUSY


def test_sop_in_last_pulse_ends_accumulation():
    rng = random.Random(15)
    pulses = random_pulses(rng, 5, 16)
    beats = (cm.pulse_beats(pulses[0]) + cm.pulse_beats(pulses[1], length=9 * 8)
             + cm.pulse_beats(pulses[2]) + cm.pulse_beats(pulses[3])
             + cm.pulse_beats(pulses[4]))
    model = frame_model(pulses=2, cont=True)
    first = model.frame(beats)

    assert first.complete and first.stream_err
    assert first.consumed == 16 * 8 + 9 * 8 + 1
    assert first.gates[8]['snapshots'] == 2 and first.gates[9]['snapshots'] == 1

    # the sop beat of pulse 3 was taken, so the next frame begins at pulse 4
    second = model.frame(beats[first.consumed:])
    assert second.complete and not second.stream_err
    assert second.gates[0]['entries'] == gate_sums([pulses[3][0], pulses[4][0]])
    assert model.read(cm.STATUS).data & cm.STATUS_STREAM_ERR


def test_unwritten_gates_are_zero_and_flagged():
    rng = random.Random(16)
    pulses = random_pulses(rng, 2, 16)
    model = frame_model(pulses=2, cont=True)
    first = model.frame(cm.beat_stream(pulses))
    assert first.gate_flags == 0

    # a short first pulse must not leave the last frame's sums in gates 6 to 15
    beats = (cm.pulse_beats(pulses[0], length=6 * 8)
             + cm.pulse_beats(pulses[1], length=6 * 8) + [(0, 1)])
    second = model.frame(beats)
    assert second.complete and second.stream_err
    assert second.consumed == len(beats)
    assert second.gate_flags == 0xFFC0
    assert model.read(cm.GATE_FLAGS).data == 0xFFC0
    assert model.read(cm.STATUS).data & cm.STATUS_ZERO
    for g in range(6, 16):
        gate = second.gates[g]
        assert not gate['written'] and gate['zero'] and gate['shift'] == 0
    words = [arith.unpack_pixel_word(w) for w in second.pixels]
    assert all(w['gate_flag'] == (w['gate'] >= 6) for w in words)


def test_incomplete_stream_changes_nothing():
    rng = random.Random(17)
    beats = cm.beat_stream(random_pulses(rng, 1, 16), lead=3)
    model = frame_model(pulses=2)
    result = model.frame(beats)
    assert not result.complete and result.consumed == len(beats)
    assert model.read(cm.STATUS).data == cm.STATUS_BUSY
    assert model.frame(cm.beat_stream(random_pulses(rng, 2, 16))).complete


def test_continuous_mode_takes_settings_at_frame_start():
    rng = random.Random(18)
    beats = cm.beat_stream(random_pulses(rng, 6, 16))
    model = frame_model(pulses=1, cont=True)
    assert model.write(cm.PULSES, 3).ok
    first = model.frame(beats)
    assert first.config['pulses'] == 1 and first.consumed == 128

    assert model.write(cm.PULSES, 2).ok
    assert model.write(cm.CTRL, cm.CTRL_IRQ_EN).ok
    second = model.frame(beats[first.consumed:])
    assert second.config['pulses'] == 3 and second.consumed == 3 * 128
    assert model.irq
    assert model.read(cm.STATUS).data & cm.STATUS_BUSY == 0

    assert model.write(cm.STATUS, cm.STATUS_DONE).ok
    assert not model.irq
    with pytest.raises(AssertionError):
        model.frame(beats)


def stream_error_model(err_irq=True):
    """A frame with a short first pulse, left running before its end."""
    model = cm.CaponModel(err_irq=err_irq)
    model.load_steering(cm.ula_steering())
    assert model.write(cm.PULSES, 2).ok
    return model


def short_pulse_beats(rng):
    pulses = random_pulses(rng, 2, 16)
    return cm.pulse_beats(pulses[0], length=5 * 8) + cm.beat_stream(pulses)[:16 * 8]


def test_error_interrupt_enable():
    model = cm.CaponModel()
    for value in (0x8, 0xE, 0x6, 0xA, 0xC, 0x0, 0xFFFFFFF8):
        assert model.write(cm.CTRL, value).ok
        assert model.read(cm.CTRL).data == value & 0xE
    assert model.read(cm.STATUS).data == 0 and not model.irq

    # START writes the enable with it
    assert model.write(cm.CTRL, cm.CTRL_START | cm.CTRL_ERR_IRQ_EN).ok
    assert model.read(cm.CTRL).data == cm.CTRL_ERR_IRQ_EN
    assert model.read(cm.STATUS).data == cm.STATUS_BUSY
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert model.read(cm.CTRL).data == 0


def test_stream_error_raises_irq_only_when_enabled():
    rng = random.Random(20)
    model = stream_error_model()
    model.start()
    result = model.frame(short_pulse_beats(rng))
    assert result.complete and result.stream_err
    assert model.read(cm.STATUS).data == cm.STATUS_DONE | cm.STATUS_STREAM_ERR

    # each enable alone, both, and neither
    expected = {0: False, cm.CTRL_IRQ_EN: True, cm.CTRL_ERR_IRQ_EN: True,
                cm.CTRL_IRQ_EN | cm.CTRL_ERR_IRQ_EN: True}
    for ctrl, irq in expected.items():
        assert model.write(cm.CTRL, ctrl).ok
        assert model.irq == irq

    # clearing one source leaves the other
    assert model.write(cm.STATUS, cm.STATUS_DONE).ok
    assert model.irq
    assert model.write(cm.CTRL, cm.CTRL_IRQ_EN).ok
    assert not model.irq
    assert model.write(cm.CTRL, cm.CTRL_IRQ_EN | cm.CTRL_ERR_IRQ_EN).ok
    assert model.irq
    assert model.write(cm.STATUS, cm.STATUS_STREAM_ERR).ok
    assert not model.irq and model.read(cm.STATUS).data == 0

    # a clean frame with only the error interrupt enabled raises none
    assert model.write(cm.CTRL, cm.CTRL_START | cm.CTRL_ERR_IRQ_EN).ok
    result = model.frame(cm.beat_stream(random_pulses(rng, 2, 16)))
    assert result.complete and not result.stream_err
    assert model.read(cm.STATUS).data == cm.STATUS_DONE
    assert not model.irq

    # a core reset clears the bit and the error
    assert model.write(cm.STATUS, cm.STATUS_DONE).ok
    model.start()
    model.frame(short_pulse_beats(rng))
    assert model.irq
    assert model.write(cm.STATUS, cm.STATUS_DONE).ok
    assert model.irq
    model.set_core_reset(True)
    model.set_core_reset(False)
    assert not model.irq and model.read(cm.CTRL).data == 0


def test_record_revision_has_no_error_interrupt():
    rng = random.Random(21)
    model = stream_error_model(err_irq=False)
    assert model.write(cm.CTRL, 0xE).ok
    assert model.read(cm.CTRL).data == cm.CTRL_CONT | cm.CTRL_IRQ_EN
    assert model.write(cm.CTRL, cm.CTRL_START | cm.CTRL_ERR_IRQ_EN).ok
    assert model.read(cm.CTRL).data == 0
    model.frame(short_pulse_beats(rng))
    assert model.read(cm.STATUS).data == cm.STATUS_DONE | cm.STATUS_STREAM_ERR
    assert not model.irq
    assert model.write(cm.CTRL, cm.CTRL_IRQ_EN | cm.CTRL_ERR_IRQ_EN).ok
    assert model.irq
    assert model.write(cm.STATUS, cm.STATUS_DONE).ok
    assert not model.irq


def test_word_layouts():
    assert arith.factor_word((-1, 1)) == 0x000001FFFFFF
    assert arith.steer_word((-2, 3)) == 0x0003FFFE
    assert arith.steer_element(0x0003FFFE) == (-2, 3)
    even, odd = (-2048, 2047), (1, -1)
    word = cm.pack_beat(even, odd)
    assert word == 0xFFF001_7FF800
    assert cm.unpack_beat(word) == (even, odd)
    assert arith.unpack_pixel_word(arith.pixel_word(9, 200, 1, 0, -23, 5)) == \
        dict(gate=9, pixel=200, gate_flag=1, zero_norm=0, exponent=-23, mantissa=5)


def test_zero_norm_pixels_are_flagged():
    rng = random.Random(19)
    model = frame_model(pulses=1)
    model.write_steering(17, cm.zero_steering())
    result = model.frame(cm.beat_stream(random_pulses(rng, 1, 16)))
    words = [arith.unpack_pixel_word(w) for w in result.pixels]
    assert [w['pixel'] for w in words if w['zero_norm']] == [17] * 16
    assert model.read(cm.STATUS).data & cm.STATUS_ZERO_NORM

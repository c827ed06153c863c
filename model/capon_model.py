"""Cycle-free model of the Capon imaging engine at its ports.

The model accepts register and steering-memory accesses as the AHB-Lite
slave would, and runs one frame at a time on the beats that the snapshot
source holds. It is exact in which beats a frame consumes and in every
pixel word, flag and status bit, but it has no notion of cycles.
"""

import math
from dataclasses import dataclass, field

from . import arith

GATES = 16
PIXELS = 256
BEATS_PER_GATE = 8

ID = 0x00
CTRL = 0x04
STATUS = 0x08
WIN_START = 0x0C
PULSES = 0x10
LOAD = 0x14
GATE_FLAGS = 0x18
FRAMES = 0x1C

CTRL_START = 1 << 0
CTRL_CONT = 1 << 1
CTRL_IRQ_EN = 1 << 2
CTRL_ERR_IRQ_EN = 1 << 3

STATUS_BUSY = 1 << 0
STATUS_PROCESS = 1 << 1
STATUS_DONE = 1 << 2
STATUS_STREAM_ERR = 1 << 3
STATUS_CLAMP = 1 << 4
STATUS_ZERO = 1 << 5
STATUS_ZERO_NORM = 1 << 6
STATUS_STICKY = (STATUS_DONE | STATUS_STREAM_ERR | STATUS_CLAMP
                 | STATUS_ZERO | STATUS_ZERO_NORM)

STEER_BASE = 0x8000
STEER_END = 0xC000
ID_CODE = 0xCA9011

# The interface description gives no reset values yet. These are legal
# settings, so a frame started straight after reset is well defined.
RESET_WIN_START = 0
RESET_PULSES = 1
RESET_LOAD = 0x0100


@dataclass
class Response:
    ok: bool
    data: int = 0


@dataclass
class FrameResult:
    complete: bool
    consumed: int
    pixels: list = field(default_factory=list)
    status: int = 0
    gate_flags: int = 0
    stream_err: bool = False
    pulses: int = 0
    config: dict = field(default_factory=dict)
    gates: list = field(default_factory=list)


# beats and samples

def pack_sample(sample):
    re, im = sample
    arith.check_sample(sample)
    return (re & 0xFFF) | ((im & 0xFFF) << 12)


def pack_beat(even, odd):
    return pack_sample(even) | (pack_sample(odd) << 24)


def unpack_beat(data):
    assert 0 <= data < (1 << 48)
    fields = [arith.to_signed(data >> (12 * n), 12) for n in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pulse_beats(gates, length=None):
    """Beats of one pulse from a list of range-gate snapshots, each 16
    (I, Q) samples. A length cuts the pulse short after that many beats."""
    beats = []
    for snapshot in gates:
        assert len(snapshot) == arith.CHANNELS
        for k in range(BEATS_PER_GATE):
            beats.append((pack_beat(snapshot[2 * k], snapshot[2 * k + 1]), 0))
    if length is not None:
        beats = beats[:length]
    if beats:
        beats[0] = (beats[0][0], 1)
    return beats


def beat_stream(pulses, lead=0):
    """Concatenated pulses, after `lead` beats without snap_sop."""
    beats = [(0, 0)] * lead
    for gates in pulses:
        beats.extend(pulse_beats(gates))
    return beats


# steering vectors

def quantize(value, amplitude):
    level = round(value * amplitude * (1 << 15))
    return min(max(level, arith.STEER_MIN), arith.STEER_MAX)


def plane_wave(sine, spacing=0.5, amplitude=1.0):
    """Uniform linear array response to a plane wave from the direction whose
    sine is `sine`, element spacing in wavelengths."""
    vector = []
    for i in range(arith.CHANNELS):
        phase = 2.0 * math.pi * spacing * i * sine
        vector.append((quantize(math.cos(phase), amplitude),
                       quantize(math.sin(phase), amplitude)))
    return vector


def ula_steering(pixels=PIXELS, spacing=0.5, amplitude=1.0):
    return [plane_wave(-1.0 + (2.0 * p + 1.0) / pixels, spacing, amplitude)
            for p in range(pixels)]


def zero_steering():
    return [(0, 0)] * arith.CHANNELS


# block

class CaponModel:
    def __init__(self, lanes=6, err_irq=True):
        assert 2 <= lanes <= 8
        self.lanes = lanes

        # err_irq=False is the RTL revision without CAPON_ERR_IRQ, where bit 3 is reserved
        self.ctrl_bits = CTRL_CONT | CTRL_IRQ_EN
        if err_irq:
            self.ctrl_bits |= CTRL_ERR_IRQ_EN

        self.steering = [zero_steering() for _ in range(PIXELS)]
        self.core_in_reset = False
        self.reset()

    def reset(self):
        """Core reset. The steering memory keeps its contents."""
        self.ctrl = 0
        self.status = 0
        self.win_start = RESET_WIN_START
        self.pulses = RESET_PULSES
        self.load = RESET_LOAD
        self.gate_flags = 0
        self.frames = 0
        self.busy = False
        self.frame_config = None

    def set_core_reset(self, asserted):
        self.core_in_reset = asserted
        if asserted:
            self.reset()

    @property
    def irq(self):
        done = bool(self.status & STATUS_DONE) and bool(self.ctrl & CTRL_IRQ_EN)
        error = (bool(self.status & STATUS_STREAM_ERR)
                 and bool(self.ctrl & CTRL_ERR_IRQ_EN))
        return done or error

    def config(self):
        return dict(win_start=self.win_start, pulses=self.pulses,
                    load=self.load)

    # host access

    def decode(self, address, size):
        if self.core_in_reset or size != 2 or address & 3:
            return None
        if 0 <= address <= 0xFF:
            if address > FRAMES:
                return None
            return ('reg', address)
        if STEER_BASE <= address < STEER_END:
            offset = address - STEER_BASE
            return ('steer', offset // 64, (offset % 64) // 4)
        return None

    def read(self, address, size=2):
        target = self.decode(address, size)
        if target is None:
            return Response(False)
        if target[0] == 'steer':
            _, pixel, element = target
            return Response(True, arith.steer_word(self.steering[pixel][element]))

        offset = target[1]
        if offset == ID:
            value = (ID_CODE << 8) | self.lanes
        elif offset == CTRL:
            value = self.ctrl & self.ctrl_bits
        elif offset == STATUS:
            value = self.status & STATUS_STICKY
            if self.busy:
                value |= STATUS_BUSY
        elif offset == WIN_START:
            value = self.win_start
        elif offset == PULSES:
            value = self.pulses
        elif offset == LOAD:
            value = self.load
        elif offset == GATE_FLAGS:
            value = self.gate_flags
        else:
            value = self.frames
        return Response(True, value)

    def write(self, address, data, size=2):
        assert 0 <= data < (1 << 32)
        target = self.decode(address, size)
        if target is None:
            return Response(False)
        if target[0] == 'steer':
            _, pixel, element = target
            vector = list(self.steering[pixel])
            vector[element] = arith.steer_element(data)
            self.steering[pixel] = vector
            return Response(True)

        offset = target[1]
        if offset == CTRL:
            self.ctrl = data & self.ctrl_bits
            if data & CTRL_START and not self.busy:
                self.busy = True
                self.frame_config = self.config()
        elif offset == STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif offset == WIN_START:
            self.win_start = data & 0xFF
        elif offset == PULSES:
            if data & 0xFF == 0:
                return Response(False)
            self.pulses = data & 0xFF
        elif offset == LOAD:
            if data & 0xFFFF == 0:
                return Response(False)
            self.load = data & 0xFFFF
        return Response(True)

    def start(self):
        return self.write(CTRL, (self.ctrl & self.ctrl_bits) | CTRL_START)

    def write_steering(self, pixel, vector):
        arith.check_steering(vector)
        for i, element in enumerate(vector):
            response = self.write(STEER_BASE + 64 * pixel + 4 * i,
                                  arith.steer_word(element))
            assert response.ok

    def load_steering(self, vectors):
        assert len(vectors) == PIXELS
        for pixel, vector in enumerate(vectors):
            self.write_steering(pixel, vector)

    # frame

    def frame(self, beats):
        """Run the frame that START or continuous mode has begun on the beats
        that the source holds. When the beats end inside the accumulate phase
        the result is incomplete and nothing changes, so the call can be
        repeated with more beats."""
        assert self.busy and not self.core_in_reset, 'no frame started'
        config = self.frame_config
        result = accumulate_frame(beats, config)
        if not result.complete:
            return result

        process_frame(result, config, self.steering)

        self.status |= STATUS_DONE
        if result.stream_err:
            self.status |= STATUS_STREAM_ERR
        if any(gate['clamp'] for gate in result.gates):
            self.status |= STATUS_CLAMP
        if any(gate['zero'] for gate in result.gates):
            self.status |= STATUS_ZERO
        if any(any(gate['zero_norm']) for gate in result.gates):
            self.status |= STATUS_ZERO_NORM
        self.gate_flags = result.gate_flags
        self.frames = (self.frames + 1) & 0xFFFF

        if self.ctrl & CTRL_CONT:
            self.frame_config = self.config()
        else:
            self.busy = False
            self.frame_config = None
        result.status = self.read(STATUS).data
        return result

    def run(self, beats, count):
        """Frames in continuous succession; the results and the beats left."""
        results = []
        for _ in range(count):
            result = self.frame(beats)
            results.append(result)
            if not result.complete:
                break
            beats = beats[result.consumed:]
        return results, beats


def accumulate_frame(beats, config):
    win_start = config['win_start']
    pulses = config['pulses']
    sums = [None] * GATES
    snapshots = [0] * GATES
    buffer = [None] * BEATS_PER_GATE
    stream_err = False

    def incomplete():
        return FrameResult(complete=False, consumed=len(beats), config=config)

    index = 0
    while index < len(beats) and not beats[index][1]:
        index += 1
    if index == len(beats):
        return incomplete()

    pulse = 0
    position = 0
    window_done = False
    ended = False
    while not ended:
        if index == len(beats):
            return incomplete()
        data, sop = beats[index]
        index += 1

        if sop:
            if pulse > 0 and not window_done:
                stream_err = True
                if pulse == pulses:
                    break
            pulse += 1
            position = 0
            window_done = False

        gate = position // BEATS_PER_GATE - win_start
        k = position % BEATS_PER_GATE
        position += 1
        if not 0 <= gate < GATES:
            continue

        buffer[k] = data
        if k < BEATS_PER_GATE - 1:
            continue
        samples = []
        for word in buffer:
            samples.extend(unpack_beat(word))
        sums[gate] = arith.accumulate(sums[gate], arith.cov_products(samples))
        snapshots[gate] += 1
        if gate == GATES - 1:
            window_done = True
            ended = pulse == pulses

    result = FrameResult(complete=True, consumed=index, stream_err=stream_err,
                         pulses=pulse, config=config)
    for g in range(GATES):
        result.gates.append(dict(written=sums[g] is not None,
                                 snapshots=snapshots[g],
                                 entries=sums[g] or [(0, 0)] * arith.ENTRIES))
    return result


def process_frame(result, config, steering):
    flags = 0
    for g, gate in enumerate(result.gates):
        loaded = arith.normalize_gate(gate['entries'], config['load'],
                                      gate['written'])
        factor = arith.cholesky(loaded['diag'], loaded['cross'], loaded['lam'])
        flag = loaded['zero'] or factor['clamp'] or not gate['written']
        norms, zero_norm = arith.solve_many(factor['L'], factor['r'], steering)

        words = []
        outputs = []
        for pixel in range(PIXELS):
            exponent, mantissa = arith.brightness(norms[pixel], loaded['shift'])
            outputs.append((exponent, mantissa))
            words.append(arith.pixel_word(g, pixel, flag, zero_norm[pixel],
                                          exponent, mantissa))
        result.pixels.extend(words)

        gate.update(loaded=loaded, factor=factor, shift=loaded['shift'],
                    lam=loaded['lam'], zero=loaded['zero'],
                    clamp=factor['clamp'], flag=flag, norms=norms,
                    zero_norm=zero_norm, brightness=outputs)
        if flag:
            flags |= 1 << g
    result.gate_flags = flags

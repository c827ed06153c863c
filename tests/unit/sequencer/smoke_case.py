#!/usr/bin/env python3
"""Stimulus and expected pixels of the top-level smoke test.

Writes, into the folder given, the files that capon_smoke_tb.sv reads with
$readmemh: cfg.hex (WIN_START, PULSES, LOAD, beats sent, GATE_FLAGS, STATUS
and beats consumed), steer.hex (element i of pixel p
in word 16 p + i), stream.hex (beat data in 47:0, snap_sop in 48) and
pixels.hex (the model's 4,096 pixel words in arrival order).
"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import arith, capon_model  # noqa: E402

WIN_START = 2
PULSES = 1
LOAD = 0x0400
GATES_SENT = WIN_START + capon_model.GATES + 3
LEAD_BEATS = 5
SOURCES = [(-0.42, 900.0), (0.18, 500.0)]
NOISE = 60.0


def snapshot(rng):
    samples = []
    phases = [rng.uniform(0.0, 2.0 * math.pi) for _ in SOURCES]
    for channel in range(arith.CHANNELS):
        value = complex(rng.gauss(0.0, NOISE), rng.gauss(0.0, NOISE))
        for (sine, amplitude), phase in zip(SOURCES, phases):
            value += amplitude * cmath.exp(1j * (phase + math.pi * channel * sine))
        re = min(max(round(value.real), arith.SAMPLE_MIN), arith.SAMPLE_MAX)
        im = min(max(round(value.imag), arith.SAMPLE_MIN), arith.SAMPLE_MAX)
        samples.append((re, im))
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    model = capon_model.CaponModel(lanes=6)
    steering = capon_model.ula_steering(amplitude=0.999)
    model.load_steering(steering)
    assert model.write(capon_model.WIN_START, WIN_START).ok
    assert model.write(capon_model.PULSES, PULSES).ok
    assert model.write(capon_model.LOAD, LOAD).ok
    assert model.start().ok

    pulses = [[snapshot(rng) for _ in range(GATES_SENT)] for _ in range(PULSES)]
    beats = capon_model.beat_stream(pulses, lead=LEAD_BEATS)
    result = model.frame(beats)
    assert result.complete and not result.stream_err
    assert len(result.pixels) == capon_model.GATES * capon_model.PIXELS

    with open(args.out / "cfg.hex", "w") as f:
        for value in (WIN_START, PULSES, LOAD, len(beats), result.gate_flags, result.status,
                      result.consumed):
            f.write(f"{value:08x}\n")
    with open(args.out / "steer.hex", "w") as f:
        for vector in steering:
            for element in vector:
                f.write(f"{arith.steer_word(element):08x}\n")
    with open(args.out / "stream.hex", "w") as f:
        for data, sop in beats:
            f.write(f"{data | (sop << 48):013x}\n")
    with open(args.out / "pixels.hex", "w") as f:
        for word in result.pixels:
            f.write(f"{word:012x}\n")
    print(f"{len(beats)} beats, {result.consumed} consumed, gate flags {result.gate_flags:04x}, status {result.status:02x}")


if __name__ == "__main__":
    main()

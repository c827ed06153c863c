#!/usr/bin/env python3
"""Usage: python3 scripts/brightness_error.py [--pulses 64] [--load 655] [--amplitude 200] [--gates 1000] [--seed N]

Brightness error of the reference model against double precision, over more gates than its test."""
import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.test_model import relative_errors

TEST_GATES = 6

parser = argparse.ArgumentParser(description=__doc__.splitlines()[-1])
parser.add_argument("--pulses", type=int, default=64)
parser.add_argument("--load", type=int, default=655, help="load fraction F")
parser.add_argument("--amplitude", type=float, default=200.0, help="noise amplitude in LSB")
parser.add_argument("--gates", type=int, default=1000)
parser.add_argument("--seed", type=int, help="default pulses * 7 + F")
parser.add_argument("--above", type=float, default=2.2e-3, help="error whose share of pixels is counted")
args = parser.parse_args()

# the test seeds each row with pulses * 7 + F, so by default its own gates come first
seed = args.pulses * 7 + args.load if args.seed is None else args.seed
errors = relative_errors(random.Random(seed), args.pulses, args.load, args.amplitude, args.gates)
magnitude = np.abs(errors)
above = magnitude > args.above

print("pulses %d, F %d, noise amplitude %g LSB, seed %d" % (args.pulses, args.load, args.amplitude, seed))
print("gates %d, pixels %d" % (args.gates, errors.size))
print("mean %.3g, rms %.3g, largest %.3g, lowest %.3g" % (
    errors.mean(), np.sqrt((errors ** 2).mean()), magnitude.max(), errors.min()))
print("above %.3g: %d of %d pixels (%.1f%%), in %d of %d gates" % (
    args.above, above.sum(), errors.size, 100.0 * above.mean(),
    above.reshape(args.gates, -1).any(axis=1).sum(), args.gates))

first = errors[:errors.size // args.gates * min(TEST_GATES, args.gates)]
print("first %d gates: mean %.3g, largest %.3g" % (min(TEST_GATES, args.gates), first.mean(), np.abs(first).max()))

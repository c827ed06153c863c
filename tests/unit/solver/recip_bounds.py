#!/usr/bin/env python3
"""Check the brightness reciprocal's Z and U registers over every normalized norm."""

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bits", type=int, default=29)
    args = parser.parse_args()

    z_low = u_low = 1 << 62
    z_high = u_high = 0
    chunk = 1 << 23
    for start in range(1 << 27, 1 << 28, chunk):
        mx = np.arange(start, start + chunk, dtype=np.int64)
        z = (1 << 28) - (mx - (1 << 27))
        for _ in range(4):
            t = (mx * z) >> 27
            u = (1 << 29) - t
            z = (z * u) >> 28
            u_low = min(u_low, int(u.min()))
            u_high = max(u_high, int(u.max()))
            z_low = min(z_low, int(z.min()))
            z_high = max(z_high, int(z.max()))

    print(f"Z in [{z_low}, {z_high}], U in [{u_low}, {u_high}], registers of {args.bits} bits")
    limit = 1 << args.bits
    if z_high >= limit or u_high >= limit or u_low <= 0 or z_low < (1 << 27):
        print("BOUNDS FAIL")
        return 1
    print("BOUNDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

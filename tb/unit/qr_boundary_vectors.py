#!/usr/bin/env python3
"""Rotation vectors for the qr_boundary testbench, from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import saic_model  # noqa: E402

R_MAX = 32767
X_MIN = -32768
X_MAX = 32767


def corner_pairs():
    pairs = []
    edges = [0, 1, 2, 3, 127, 128, 255, 256, 16383, 16384, 23170, 23171, 32766, 32767]
    for r in edges:
        for x in edges + [-v for v in edges] + [X_MIN]:
            if x <= X_MAX:
                pairs.append((r, x))
    for r in range(0, 16):
        for x in range(-16, 16):
            pairs.append((r, x))
    return pairs


def find_pair(low, high, rng):
    """An (r, x) with low <= r*r + x*x < high, or None."""
    r_top = min(R_MAX, math.isqrt(high - 1))
    for _ in range(64):
        r = rng.randint(0, r_top)
        rest = low - r * r
        x = 0 if rest <= 0 else math.isqrt(rest - 1) + 1
        if x > 32768 or r * r + x * x >= high:
            continue
        if x == 32768 or rng.random() < 0.5:
            x = -x
        return r, x
    return None


def mantissa_pairs(rng):
    """One pair for every 16-bit mantissa mh, so the table and Newton step are covered."""
    pairs = []
    for mh in range(1 << 14, 1 << 16):
        top = 16 if mh < (1 << 15) else 15
        shifts = [e for e in range(0, top, 2)]
        rng.shuffle(shifts)
        found = None
        for e in shifts + [0]:
            if mh >= (1 << 15) and e == 0:
                continue
            low = (mh << 16) >> e
            high = ((mh + 1) << 16) >> e
            found = find_pair(low, high, rng)
            if found:
                break
        if found is None:
            raise RuntimeError(f"no pair for mh {mh}")
        pairs.append(found)
    return pairs


def random_pairs(count, rng):
    pairs = []
    for k in range(count):
        if k % 2:
            r = rng.randint(0, R_MAX)
            x = rng.randint(X_MIN, X_MAX)
        else:
            r = rng.getrandbits(rng.randint(0, 15))
            x = rng.getrandbits(rng.randint(0, 15)) * rng.choice([-1, 1])
        pairs.append((r, x))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    pairs = corner_pairs() + mantissa_pairs(rng) + random_pairs(args.random, rng)
    rng.shuffle(pairs)

    mantissas = set()
    indexes = set()
    exponents = set()
    with open(args.output, "w") as out:
        for r, x in pairs:
            g = saic_model.givens(r, x)
            if not g["zero"]:
                mantissas.add(g["mh"])
                indexes.add(g["i"])
            exponents.add(g["e"])
            fields = [r & 0xFFFF, x & 0xFFFF, g["c"] & 0xFFFF, g["s"] & 0xFFFF,
                      g["rho"] & 0xFFFF, g["y1"] & 0xFFFF, g["e"], int(g["zero"])]
            out.write("%04x %04x %04x %04x %04x %04x %02x %x\n" % tuple(fields))
    print(f"{len(pairs)} vectors, {len(mantissas)} mantissas, {len(indexes)} table indexes, "
          f"{len(exponents)} exponents")


if __name__ == "__main__":
    main()

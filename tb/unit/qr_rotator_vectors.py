#!/usr/bin/env python3
"""Rotation and product vectors for the qr_rotator testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import saic_model  # noqa: E402

EDGES = [-32768, -32767, -16384, -1, 0, 1, 2, 8191, 8192, 16383, 16384, 32767]


def value(rng):
    return rng.choice(EDGES) if rng.random() < 0.2 else rng.randint(-32768, 32767)


def coefficient_pair(rng):
    """A pair from a real rotation most of the time, any two words otherwise."""
    if rng.random() < 0.7:
        rotation = saic_model.givens(rng.randint(0, 32767), value(rng))
        return rotation["c"], rotation["s"]
    return value(rng), value(rng)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "rotations.txt", "w") as file:
        for _ in range(args.count):
            c, s = coefficient_pair(rng)
            r, x = value(rng), value(rng)
            r_new, x_new = saic_model.rotate(c, s, r, x)
            words = [c, s, r, x, r_new, x_new]
            file.write(" ".join(f"{w & 0xFFFF:04x}" for w in words) + "\n")
    with open(out / "products.txt", "w") as file:
        for _ in range(args.count // 4):
            words = [value(rng) for _ in range(8)]
            products = [words[2 * lane] * words[2 * lane + 1] for lane in range(4)]
            file.write(" ".join(f"{w & 0xFFFF:04x}" for w in words) + " "
                       + " ".join(f"{p & 0xFFFFFFFF:08x}" for p in products) + "\n")


if __name__ == "__main__":
    main()

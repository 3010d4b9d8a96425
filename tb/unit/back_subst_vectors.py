#!/usr/bin/env python3
"""Triangles and solutions for the back_subst testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import saic_model  # noqa: E402


def value(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32767]) if rng.random() < 0.1 else rng.randint(-32768, 32767)


def qr_triangle(rng, N, rows, shift):
    """R of a pass over random rows shaped like the row builder's."""
    amplitude = 1 << (15 - shift)
    pass_rows = []
    for _ in range(rows):
        row = [saic_model.sat16(saic_model.rne(rng.randint(-12000, 12000), shift)) for _ in range(N - 4)]
        row += [amplitude * rng.choice([-1, 1]) for _ in range(4)]
        pass_rows.append(row)
    return saic_model.qr_pass(pass_rows, rng.randint(1, 4095), N)


def random_triangle(rng, N, diagonal):
    R = [[0] * N for _ in range(N)]
    for i in range(N):
        R[i][i] = diagonal(i)
        for j in range(i + 1, N):
            R[i][j] = value(rng)
    return R


def tie_triangle(rng, N, row):
    """A triangle whose solution in the given row is an exact tie of the
    final rounding by 2^14, so that round-half-to-even decides it."""
    while True:
        R = random_triangle(rng, N, lambda i: rng.randint(1, 32767))
        for j in range(row + 1, N - 1):
            R[row][j] = 0
        rotation = saic_model.givens(R[row][row], 0)
        shift = 16 - rotation["e"] // 2
        for _ in range(2000):
            last = rng.randint(-32768, 32767)
            an = saic_model.sat16(saic_model.rne(last << 11, shift))
            if (an * rotation["y1"]) % (1 << 14) == 1 << 13:
                R[row][N - 1] = last
                return R


def cases(rng, N, count):
    yield [[0] * N for _ in range(N)]
    yield random_triangle(rng, N, lambda i: 32767)
    yield random_triangle(rng, N, lambda i: 1)
    yield random_triangle(rng, N, lambda i: 0 if i == N - 2 else 20000)
    yield random_triangle(rng, N, lambda i: 0 if i == 0 else rng.randint(1, 32767))
    for row in range(N - 1):
        yield tie_triangle(rng, N, row)
        yield tie_triangle(rng, N, row)
    for _ in range(count):
        kind = rng.random()
        if kind < 0.4:
            yield qr_triangle(rng, N, rng.choice([23, 145]), rng.randint(3, 6))
        elif kind < 0.6:
            yield random_triangle(rng, N, lambda i: rng.randint(0, 64))
        elif kind < 0.7:
            yield random_triangle(rng, N, lambda i: rng.choice([0, rng.randint(0, 32767)]))
        else:
            yield random_triangle(rng, N, lambda i: rng.randint(0, 32767))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--T", type=int, default=2)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    N = 4 * args.T + 4

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "triangles.txt", "w") as file:
        for R in cases(rng, N, args.count):
            U, zero_diag = saic_model.back_substitute(R, N)
            words = [R[i][j] for i in range(N) for j in range(N)] + U + [int(zero_diag)]
            file.write(" ".join(f"{w & 0xFFFF:04x}" for w in words) + "\n")


if __name__ == "__main__":
    main()

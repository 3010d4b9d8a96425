#!/usr/bin/env python3
"""Filter vectors for the st_filter testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import saic_model  # noqa: E402


def sample(rng, scale):
    if rng.random() < 0.05:
        return rng.choice([-32768, 32767])
    return max(-32768, min(32767, int(rng.gauss(0, scale))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--T", type=int, default=2)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    T = args.T
    taps = 4 * T
    N = taps + 4
    symbols = [1] * saic_model.BURST_SYMBOLS

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "filters.txt", "w") as file:
        for case in range(args.count):
            scale = rng.choice([500, 4000, 16000])
            words = [saic_model.pack_sample(sample(rng, scale), sample(rng, scale)) for _ in range(512)]
            buffers = saic_model.write_buffers(words)
            length = rng.randint(150, 256)
            lag = rng.randint(0, 63)
            shift = rng.randint(3, 10)
            if case % 4 == 0:
                U = [rng.randint(-32768, 32767) for _ in range(N - 1)]
            else:
                U = [int(rng.gauss(0, 1500)) for _ in range(N - 1)]
            y = saic_model.filter_outputs(buffers, length, lag, U, shift, T)
            values = U[:taps]
            for n in saic_model.FILTER_SYMBOLS:
                values += saic_model.build_row(buffers, length, lag, n, shift, symbols, T)[:taps]
            values += [y[n] for n in saic_model.FILTER_SYMBOLS]
            file.write(" ".join(f"{v & 0xFFFF:04x}" for v in values) + "\n")


if __name__ == "__main__":
    main()

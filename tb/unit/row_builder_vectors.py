#!/usr/bin/env python3
"""Sample buffers and expected rows for the row_builder testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import saic_model  # noqa: E402

LAGS = [0, 1, 17, 40, 62, 63]
LENGTHS = [150, 151, 156, 190, 209, 210, 211, 256]
SHIFTS = [3, 4, 7, 10]


def burst_words(rng):
    """A full 512-transfer stream with full-scale, clipped and random samples."""
    specials = [-32768, 32767, -32767, 0, 1, -1, 8, -8, 24, -24]
    words = []
    for _ in range(512):
        halves = []
        for _ in range(2):
            if rng.random() < 0.2:
                halves.append(rng.choice(specials))
            else:
                halves.append(rng.randint(-32768, 32767))
        words.append(saic_model.pack_sample(*halves))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("buffer_file")
    parser.add_argument("row_file")
    parser.add_argument("--T", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    T = args.T
    N = 4 * T + 4

    # Every buffer word holds data, so a read at or beyond len that reaches
    # the row shows up as a mismatch.
    buffers = saic_model.write_buffers(burst_words(rng))
    with open(args.buffer_file, "w") as out:
        for m in range(256):
            out.write("%08x%08x\n" % (buffers[1][m], buffers[0][m]))

    rows = 0
    with open(args.row_file, "w") as out:
        for case in range(24):
            setting = case // 2
            lag = LAGS[setting % len(LAGS)]
            length = LENGTHS[setting % len(LENGTHS)]
            shift = SHIFTS[setting % len(SHIFTS)]
            blind = case % 2
            tsc = rng.randrange(8)
            if blind:
                symbols = [1] * 3 + [rng.choice([1, -1]) for _ in range(145)]
                positions = list(range(3, 148))
            else:
                symbols = saic_model.training_symbol_list(tsc)
                positions = list(range(3, 148)) if case % 4 == 0 else list(saic_model.TRAINING_ROWS)
            # Training rows get random decisions and blind rows random tail bits,
            # none of which may reach a row
            decisions = saic_model.decisions_word(symbols) | rng.getrandbits(3) if blind else rng.getrandbits(148)
            rng.shuffle(positions)
            for n in positions:
                row = saic_model.build_row(buffers, length, lag, n, shift, symbols, T)
                packed = 0
                for i, element in enumerate(row):
                    packed |= (element & 0xFFFF) << (16 * i)
                out.write("%02x %03x %x %x %x %037x %02x %0*x\n"
                          % (lag, length, shift, blind, tsc, decisions, n, 4 * N, packed))
                rows += 1
    print(f"T={T}: {rows} rows")


if __name__ == "__main__":
    main()

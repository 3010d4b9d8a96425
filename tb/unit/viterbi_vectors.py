#!/usr/bin/env python3
"""Filter outputs, channel and expected detector results for the viterbi testbench, from the reference model."""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import saic_model  # noqa: E402

SYMBOLS = saic_model.FILTER_SYMBOLS

# CONFIG values of the model bursts: train_shift 3 with blind_shift 4, 5, 6,
# and larger shifts for the second half
BURST_CONFIGS = [0x00004043, 0x00004053, 0x00004063, 0x00002044, 0x00004075, 0x000040A9]


def case_lines(shift, channel, y):
    """One case: shift, g, y[3..147], survivor words, decisions, soft words."""
    U = [0] * 8 + list(channel)
    forward = saic_model.viterbi(y, U, shift)
    decisions = forward["decisions"]
    soft = saic_model.reliabilities(y, U, shift, decisions)["soft"]
    words = saic_model.pack_soft(soft)

    lines = ["%x" % shift]
    lines += ["%04x" % (value & 0xFFFF) for value in channel]
    lines += ["%04x" % (y[n] & 0xFFFF) for n in SYMBOLS]
    lines += ["%02x" % forward["bits"][n] for n in SYMBOLS]
    lines.append("%037x" % saic_model.decisions_word(decisions))
    lines += ["%08x" % word for word in words]
    return lines


def burst_cases(seed):
    """Both passes of model bursts, each pass as its own case."""
    rng = np.random.default_rng(seed)
    cases = []
    for config in BURST_CONFIGS:
        tsc = int(rng.integers(0, 8))
        lag = int(rng.integers(0, 20))
        cir_db = float(rng.uniform(0.0, 10.0))
        transfers, _ = gen_cases.synthetic_burst(rng, tsc, 0, lag, cir_db=cir_db, snr_db=20.0)
        run = saic_model.equalize_burst(transfers, config)
        T = run["T"]
        train = run["config"]["train_shift"]
        blind = run["config"]["blind_shift"]
        cases.append((train, run["U_train"][4 * T:], run["y1"]))
        cases.append((blind, run["U_blind"][4 * T:], run["y2"]))
    return cases


def edge_cases(seed):
    """Extreme channels and filter outputs that reach the saturations and ties."""
    rng = random.Random(seed)
    cases = []
    full = [-32768, 32767]

    def outputs(pick):
        y = [0] * saic_model.BURST_SYMBOLS
        for n in SYMBOLS:
            y[n] = pick(n)
        return y

    # all metrics tie
    cases.append((4, [0, 0, 0], outputs(lambda n: 0)))
    cases.append((3, [0, 0, 0], outputs(lambda n: 0)))
    # largest branch metrics, expected values saturated
    cases.append((3, [-32768, -32768, -32768], outputs(lambda n: rng.choice(full))))
    cases.append((3, [32767, -32768, 32767], outputs(lambda n: rng.choice(full))))
    cases.append((3, [32767, 32767, 32767], outputs(lambda n: -32768)))
    cases.append((4, [-32768, 32767, -32768], outputs(lambda n: rng.choice(full))))
    cases.append((10, [32767, 32767, -32768], outputs(lambda n: rng.randint(-32768, 32767))))
    # the path metric of state 0 falls by about 5.25 x 2^18 per symbol
    cases.append((3, [-32768, -32768, -32768], outputs(lambda n: 32767)))
    cases.append((3, [32767, 32767, 32767], outputs(lambda n: -32768)))
    # Channel products and outputs whose branch metrics and reliabilities
    # land exactly halfway, so the ties of the rounding decide the result
    cases.append((5, [0, 0, 0], outputs(lambda n: -1)))
    cases.append((5, [0, 0, 0], outputs(lambda n: rng.choice([-3, -1, 1, 3]))))
    cases.append((5, [2048, -4096, 6144], outputs(lambda n: rng.randrange(-63, 64, 2))))
    cases.append((7, [8192, 8192, -8192], outputs(lambda n: rng.randrange(-255, 256, 2))))
    # random channels at every shift
    for shift in range(3, 11):
        channel = [rng.randint(-32768, 32767) for _ in range(3)]
        cases.append((shift, channel, outputs(lambda n: rng.randint(-32768, 32767))))
    # a clean channel with small noise at every shift
    for shift in range(3, 11):
        amplitude = 1 << (15 - shift)
        channel = [rng.randint(-1200, 1200) for _ in range(3)]
        p = saic_model.channel_products([0] * 8 + channel, shift)
        symbols = [1] * saic_model.BURST_SYMBOLS
        for n in range(3, 145):
            symbols[n] = rng.choice([-1, 1])

        def clean(n, symbols=symbols, p=p, amplitude=amplitude):
            value = amplitude * symbols[n] - p[0] * symbols[n - 1] - p[1] * symbols[n - 2] - p[2] * symbols[n - 3]
            return saic_model.sat16(value + rng.randint(-amplitude // 4, amplitude // 4))
        cases.append((shift, channel, outputs(clean)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vector_file")
    parser.add_argument("count_file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = burst_cases(args.seed) + edge_cases(args.seed)
    with open(args.vector_file, "w") as out:
        for shift, channel, y in cases:
            out.write("\n".join(case_lines(shift, channel, y)) + "\n")
    with open(args.count_file, "w") as out:
        out.write("%08x\n" % len(cases))
    print("viterbi vectors: %d cases" % len(cases))


if __name__ == "__main__":
    main()

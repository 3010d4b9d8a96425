#!/usr/bin/env python3
"""Filter outputs, channel and expected detector results for the viterbi testbench, from the reference model."""

import argparse
import itertools
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import saic_model  # noqa: E402

SYMBOLS = saic_model.FILTER_SYMBOLS
START_METRIC = 1 << 24

# The detector compares 26-bit modular metrics, which gives the exact
# decision only while the two candidates differ by less than 2^25.
DIFFERENCE_LIMIT = 1 << 25
METRIC_MODULUS = 1 << 26

# CONFIG values of the model bursts: train_shift 3 with blind_shift 4, 5, 6,
# and larger shifts for the second half
BURST_CONFIGS = [0x00004043, 0x00004053, 0x00004063, 0x00002044, 0x00004075, 0x000040A9]

# channel values whose products saturate at shift 3
SATURATED = [-16384, 16384]
FULL_SCALE = [-32768, 32767]


class Case:
    def __init__(self, label, shift, channel, y, ties=False):
        self.label = label
        self.shift = shift
        self.channel = list(channel)
        self.y = y
        self.ties = ties


def outputs(pick):
    y = [0] * saic_model.BURST_SYMBOLS
    for n in SYMBOLS:
        y[n] = pick(n)
    return y


def compare_statistics(case, forward):
    """Largest exact candidate difference over the compares of the burst, ties and metric range.

    The candidates are the model's metrics of the two predecessors plus the
    model's branch metrics. Each compare is checked against the model's own
    decision bit, so the figures describe the decisions that the vectors hold.
    """
    U = [0] * 8 + case.channel
    previous = [0] + [START_METRIC] * 7
    stats = {"largest": 0, "symbol": 0, "state": 0, "difference": 0, "later": 0, "ties": 0,
             "wrapped_ties": 0, "low": 0, "high": START_METRIC}
    for n in SYMBOLS:
        mu = saic_model.branch_metrics(case.y[n], U, case.shift)
        for state in range(8):
            plus = (state << 1) & 6
            difference = (previous[plus] + mu[state << 1]) - (previous[plus | 1] + mu[(state << 1) | 1])
            if (difference > 0) != bool((forward["bits"][n] >> state) & 1):
                raise AssertionError("%s: compare of state %d at symbol %d disagrees with the model"
                                     % (case.label, state, n))
            if difference == 0:
                stats["ties"] += 1
                candidate = previous[plus] + mu[state << 1]
                if not -DIFFERENCE_LIMIT <= candidate < DIFFERENCE_LIMIT:
                    stats["wrapped_ties"] += 1
            if abs(difference) > stats["largest"]:
                stats.update(largest=abs(difference), symbol=n, state=state, difference=difference)
            if n >= 6:
                stats["later"] = max(stats["later"], abs(difference))
        previous = forward["metrics"][n]
        stats["low"] = min(stats["low"], min(previous))
        stats["high"] = max(stats["high"], max(previous))
    return stats


def case_lines(case):
    """One case: shift, g, y[3..147], survivor words, decisions, soft words."""
    U = [0] * 8 + case.channel
    forward = saic_model.viterbi(case.y, U, case.shift)
    decisions = forward["decisions"]
    soft = saic_model.reliabilities(case.y, U, case.shift, decisions)["soft"]
    words = saic_model.pack_soft(soft)

    lines = ["%x" % case.shift]
    lines += ["%04x" % (value & 0xFFFF) for value in case.channel]
    lines += ["%04x" % (case.y[n] & 0xFFFF) for n in SYMBOLS]
    lines += ["%02x" % forward["bits"][n] for n in SYMBOLS]
    lines.append("%037x" % saic_model.decisions_word(decisions))
    lines += ["%08x" % word for word in words]
    return lines, compare_statistics(case, forward)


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
        cases.append(Case("burst_%08x_train" % config, train, run["U_train"][4 * T:], run["y1"]))
        cases.append(Case("burst_%08x_blind" % config, blind, run["U_blind"][4 * T:], run["y2"]))
    return cases


def start_difference(shift, channel, first):
    """Largest candidate difference over symbols 3 to 5, where the start metric 2^24 still shows."""
    U = [0] * 8 + list(channel)
    metrics = [0] + [START_METRIC] * 7
    largest = 0
    for y_value in first:
        mu = saic_model.branch_metrics(y_value, U, shift)
        new_metrics = []
        for state in range(8):
            plus = (state << 1) & 6
            metric_plus = metrics[plus] + mu[state << 1]
            metric_minus = metrics[plus | 1] + mu[(state << 1) | 1]
            largest = max(largest, abs(metric_plus - metric_minus))
            new_metrics.append(min(metric_plus, metric_minus))
        metrics = new_metrics
    return largest


def spread_case(rng):
    """Start metric 2^24 against the largest branch-metric spread of the first three symbols.

    Up to symbol 5 a compare still sets a path from state 0 against one
    from a state that started at 2^24, so the search covers saturated
    channels at shift 3 and 4 and five levels of y for those symbols. The
    rest of the burst is random full scale.
    """
    levels = [-32768, -16384, 0, 16384, 32767]
    best = None
    for shift, values in ((3, SATURATED), (4, FULL_SCALE)):
        for channel in itertools.product(values, repeat=3):
            for first in itertools.product(levels, repeat=3):
                largest = start_difference(shift, channel, first)
                if best is None or largest > best[0]:
                    best = (largest, shift, channel, first)
    _, shift, channel, first = best
    y = outputs(lambda n: first[n - 3] if n < 6 else rng.choice(FULL_SCALE))
    return Case("spread_start", shift, channel, y)


def search_cases(rng, trials):
    """Random saturated channels and full-scale outputs, keeping the largest candidate differences."""
    found = []
    for _ in range(trials):
        shift = rng.choice([3, 4])
        channel = [rng.choice(SATURATED if shift == 3 else FULL_SCALE) for _ in range(3)]
        y = outputs(lambda n: rng.choice(FULL_SCALE))
        case = Case("search", shift, channel, y)
        forward = saic_model.viterbi(y, [0] * 8 + channel, shift)
        found.append((compare_statistics(case, forward), case))
    overall = max(found, key=lambda item: item[0]["largest"])[1]
    overall.label = "search_largest"
    later = sorted(found, key=lambda item: item[0]["later"], reverse=True)
    cases = [overall]
    for rank, (_, case) in enumerate(later[:2]):
        if case is not overall:
            case.label = "search_later_%d" % (rank + 1)
            cases.append(case)
    return cases


def saturated_tie_case(rng, trials):
    """Saturated channel and outputs of 0 or full scale, with ties between candidates outside the 26-bit range."""
    best = None
    for _ in range(trials):
        channel = [rng.choice(SATURATED) for _ in range(3)]
        y = outputs(lambda n: rng.choice([-32768, 0, 32767]))
        case = Case("tie_saturated", 3, channel, y, ties=True)
        stats = compare_statistics(case, saic_model.viterbi(y, [0] * 8 + channel, 3))
        if best is None or stats["wrapped_ties"] > best[0]:
            best = (stats["wrapped_ties"], case)
    return best[1]


def edge_cases(seed):
    """Extreme channels and filter outputs that reach the saturations and ties."""
    rng = random.Random(seed)
    cases = []

    # all metrics tie
    cases.append(Case("tie_zero_sh4", 4, [0, 0, 0], outputs(lambda n: 0), ties=True))
    cases.append(Case("tie_zero_sh3", 3, [0, 0, 0], outputs(lambda n: 0), ties=True))

    # largest branch metrics, expected values saturated
    cases.append(Case("saturated_1", 3, [-32768, -32768, -32768], outputs(lambda n: rng.choice(FULL_SCALE))))
    cases.append(Case("saturated_2", 3, [32767, -32768, 32767], outputs(lambda n: rng.choice(FULL_SCALE))))
    cases.append(Case("saturated_3", 3, [32767, 32767, 32767], outputs(lambda n: -32768)))
    cases.append(Case("saturated_4", 4, [-32768, 32767, -32768], outputs(lambda n: rng.choice(FULL_SCALE))))
    cases.append(Case("saturated_5", 10, [32767, 32767, -32768], outputs(lambda n: rng.randint(-32768, 32767))))

    # The path metric of state 0 falls by about 5.25 x 2^18 per symbol, so
    # the metrics pass through the 26-bit range several times.
    cases.append(Case("falling_1", 3, [-32768, -32768, -32768], outputs(lambda n: 32767)))
    cases.append(Case("falling_2", 3, [32767, 32767, 32767], outputs(lambda n: -32768)))

    # every metric rises by the smallest E2, so metrics pass 2^25
    cases.append(Case("rising", 3, [16384, 16384, 16384], outputs(lambda n: 0)))

    # Channel products and outputs whose branch metrics and reliabilities
    # land exactly halfway, so the ties of the rounding decide the result
    cases.append(Case("tie_halfway_1", 5, [0, 0, 0], outputs(lambda n: -1), ties=True))
    cases.append(Case("tie_halfway_2", 5, [0, 0, 0], outputs(lambda n: rng.choice([-3, -1, 1, 3])), ties=True))
    cases.append(Case("halfway_3", 5, [2048, -4096, 6144], outputs(lambda n: rng.randrange(-63, 64, 2))))
    cases.append(Case("halfway_4", 7, [8192, 8192, -8192], outputs(lambda n: rng.randrange(-255, 256, 2))))

    # With no channel, the two candidates of a compare differ only by the
    # branch metrics three symbols back, which are equal where y was 0.
    cases.append(Case("tie_sparse_zero", 3, [0, 0, 0],
                      outputs(lambda n: rng.choice([-32768, 0, 32767])), ties=True))

    cases.append(saturated_tie_case(rng, 20))

    # random channels at every shift
    for shift in range(3, 11):
        channel = [rng.randint(-32768, 32767) for _ in range(3)]
        cases.append(Case("random_sh%d" % shift, shift, channel, outputs(lambda n: rng.randint(-32768, 32767))))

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
        cases.append(Case("clean_sh%d" % shift, shift, channel, outputs(clean)))

    # start spread and the random search
    cases.append(spread_case(rng))
    cases += search_cases(rng, 150)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = burst_cases(args.seed) + edge_cases(args.seed)

    failures = []
    largest = None
    ties = []
    print("case  label              shift  largest difference  at symbol/state  from symbol 6  ties (wrapped)  metric range")
    with open(out / "cases.hex", "w") as vectors, open(out / "labels.txt", "w") as labels:
        for index, case in enumerate(cases):
            lines, stats = case_lines(case)
            vectors.write("\n".join(lines) + "\n")
            labels.write(case.label + "\n")
            wraps = (stats["high"] - stats["low"]) / METRIC_MODULUS
            print("%4d  %-18s %5d  %10d %+9.3fM  %5d/%d  %13d  %4d (%d)  %d to %d (%.2f x 2^26)"
                  % (index, case.label, case.shift, stats["largest"], stats["difference"] / 1e6,
                     stats["symbol"], stats["state"], stats["later"], stats["ties"], stats["wrapped_ties"],
                     stats["low"], stats["high"], wraps))
            if stats["largest"] >= DIFFERENCE_LIMIT:
                failures.append("%s: candidate difference %d reaches 2^25" % (case.label, stats["largest"]))
            if case.ties:
                ties.append("%s %d (%d)" % (case.label, stats["ties"], stats["wrapped_ties"]))
                if stats["ties"] == 0:
                    failures.append("%s: no exact tie in any compare" % case.label)
            if case.label == "spread_start":
                spread = stats
            if largest is None or stats["largest"] > largest[0]:
                largest = (stats["largest"], case.label)
    with open(out / "count.hex", "w") as count:
        count.write("%08x\n" % len(cases))

    worst = START_METRIC + 3 * 27 * (1 << 17)
    print("spread_start: difference %d = 2^24 + %.2f x 2^18 at symbol %d, against the worst case 2^24 + 40.5 x 2^18 = %d"
          % (spread["largest"], (spread["largest"] - START_METRIC) / (1 << 18), spread["symbol"], worst))
    print("largest candidate difference %d (%s), %.3f of 2^25" % (largest[0], largest[1], largest[0] / DIFFERENCE_LIMIT))
    print("exact ties (outside +-2^25): " + ", ".join(ties))
    print("viterbi vectors: %d cases" % len(cases))
    if not ties:
        failures.append("no tie cases")
    for failure in failures:
        print("ERROR " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Sample buffers and expected correlations for the correlator unit testbench."""

import argparse
import os
import random
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases
import saic_model

DEFAULT_OUTPUT = os.path.join(REPOSITORY, "build", "unit_front", "correlator")


def synthetic_case(seed, tsc, lag):
    """Buffers of a synthetic burst whose timing search finds the given lag."""
    rng = np.random.default_rng(seed)
    for _ in range(100):
        words, _ = gen_cases.synthetic_burst(rng, tsc, 0, lag, cir_db=20.0, snr_db=30.0)
        buffers = saic_model.write_buffers([tdata for tdata, _ in words])
        length = len(words) // 2
        if saic_model.timing_search(saic_model.correlate(buffers, length, tsc)) == lag:
            return f"synthetic burst at lag {lag}", buffers, length, tsc
    raise RuntimeError(f"no burst found at lag {lag}")


def random_buffers(rng, low=-32768, high=32767):
    return [[saic_model.pack_sample(rng.randint(low, high), rng.randint(low, high)) for _ in range(256)]
            for _ in range(2)]


def set_antenna(buffers, antenna, m, value):
    i, q = saic_model.unpack_sample(buffers[antenna // 2][m])
    if antenna & 1:
        q = value
    else:
        i = value
    buffers[antenna // 2][m] = saic_model.pack_sample(i, q)


def full_scale_case(rng, tsc, lag):
    """Training pattern at full scale: the largest sums of either sign."""
    buffers = random_buffers(rng)
    symbols = saic_model.training_symbols(tsc)
    for k, symbol in enumerate(symbols):
        m = saic_model.TRAINING_START + lag + k
        set_antenna(buffers, 0, m, 32767 if symbol > 0 else -32768)
        set_antenna(buffers, 1, m, -32768 if symbol > 0 else 32767)
        set_antenna(buffers, 2, m, -32768 if symbol > 0 else 32767)
        set_antenna(buffers, 3, m, 32767 if symbol > 0 else -32768)
    return f"full-scale training pattern at lag {lag}", buffers, 256, tsc


def tie_case(rng, tsc):
    """The same pattern at lags 10 and 50 with zeros around, so two lags tie."""
    buffers = [[0] * 256, [0] * 256]
    symbols = saic_model.training_symbols(tsc)
    amplitudes = [rng.choice((-1, 1)) * rng.randint(1000, 20000) for _ in range(4)]
    for lag in (10, 50):
        for k, symbol in enumerate(symbols):
            for antenna in range(4):
                set_antenna(buffers, antenna, saic_model.TRAINING_START + lag + k, symbol * amplitudes[antenna])
    return "equal energy at lags 10 and 50", buffers, 200, tsc


def cases():
    rng = random.Random(11)
    result = [
        synthetic_case(201, 3, 0),
        synthetic_case(202, 5, 17),
        synthetic_case(203, 6, 63),
        full_scale_case(rng, 1, 40),
        full_scale_case(rng, 7, 0),
        ("all samples -32768", [[saic_model.pack_sample(-32768, -32768)] * 256] * 2, 256, 2),
        ("all samples zero", [[0] * 256, [0] * 256], 156, 4),
        tie_case(rng, 0),
    ]
    # lengths below the search range, with older samples beyond them
    for length in (100, 149, 61):
        result.append((f"length {length}", random_buffers(rng), length, rng.randint(0, 7)))
    for tsc in range(8):
        result.append((f"random samples, training code {tsc}", random_buffers(rng), rng.randint(150, 256), tsc))
    return result


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    headers = []
    buffer_words = []
    store_words = []
    for name, buffers, length, tsc in cases():
        c = saic_model.correlate(buffers, length, tsc)
        lag = saic_model.timing_search(c)
        headers.append(tsc | (length << 3) | (lag << 12))
        buffer_words.extend(buffers[0])
        buffer_words.extend(buffers[1])
        store_words.extend(saic_model.xcorr_word(word) for word in c)
        print(f"{name}: length {length}, training code {tsc}, lag {lag}")

    os.makedirs(arguments.output, exist_ok=True)
    write_lines(os.path.join(arguments.output, "cases.hex"), headers, 8)
    write_lines(os.path.join(arguments.output, "buffers.hex"), buffer_words, 8)
    write_lines(os.path.join(arguments.output, "store.hex"), store_words, 16)
    write_lines(os.path.join(arguments.output, "meta.hex"), [len(headers)], 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Test cases for the saic_eq testbench, expected values from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import saic_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_PATH = os.path.join(REPOSITORY, "tests", "cases")

NORMAL_TRANSFERS = 312
QUARTER_SCALE = 8192
PREFIX_TRANSFERS = 4


# Synthetic bursts

def burst_symbols(rng, tsc):
    symbols = np.ones(saic_model.BURST_SYMBOLS)
    symbols[3:145] = rng.choice([-1.0, 1.0], 142)
    start = saic_model.TRAINING_START
    symbols[start:start + saic_model.TRAINING_LENGTH] = saic_model.training_symbols(tsc)
    return symbols


def random_channel(rng, decay=0.7):
    profile = np.exp(-decay * np.arange(4))
    taps = rng.standard_normal((2, 4)) + 1j * rng.standard_normal((2, 4))
    return taps * np.sqrt(profile / 2)


def received_samples(rng, symbols, lag, samples, cir_db, snr_db):
    """Derotated received signal of both phases, before scaling."""
    desired = np.zeros(samples)
    first = min(lag, samples)
    last = min(lag + len(symbols), samples)
    desired[first:last] = symbols[:last - first]
    interferer = rng.choice([-1.0, 1.0], samples + 3)

    channel = random_channel(rng)
    interferer_channel = random_channel(rng)
    power = np.sum(np.abs(channel) ** 2) / 2
    interferer_power = np.sum(np.abs(interferer_channel) ** 2) / 2
    interferer_gain = np.sqrt(power / interferer_power * 10 ** (-cir_db / 10))
    noise_sigma = np.sqrt(power * 10 ** (-snr_db / 10) / 2)

    signal = np.zeros((2, samples), dtype=complex)
    for phase in range(2):
        signal[phase] = np.convolve(desired, channel[phase])[:samples]
        signal[phase] += interferer_gain * np.convolve(interferer, interferer_channel[phase])[3:3 + samples]
        noise = rng.standard_normal(samples) + 1j * rng.standard_normal(samples)
        signal[phase] += noise_sigma * noise
    return signal


def quantize(signal, peak):
    # rotate by j^m so that the block's derotation by (-j)^m gives the signal back
    samples = signal.shape[1]
    rotation = 1j ** (np.arange(samples) % 4)
    rotated = signal * rotation
    largest = max(np.max(np.abs(rotated.real)), np.max(np.abs(rotated.imag)), 1e-12)
    rotated = rotated * (peak / largest)
    in_phase = np.clip(np.rint(rotated.real), -32768, 32767).astype(int)
    quadrature = np.clip(np.rint(rotated.imag), -32768, 32767).astype(int)
    return in_phase, quadrature


def serialize(in_phase, quadrature, transfers, tuser):
    words = []
    for t in range(transfers):
        m = t // 2
        phase = t % 2
        words.append((saic_model.pack_sample(int(in_phase[phase, m]), int(quadrature[phase, m])), tuser))
    return words


def synthetic_burst(rng, tsc, slot, lag, transfers=NORMAL_TRANSFERS, cir_db=10.0, snr_db=25.0, peak=QUARTER_SCALE):
    """Transfers (tdata, tuser) of one burst whose symbol 0 is at buffer address lag."""
    samples = (transfers + 1) // 2
    symbols = burst_symbols(rng, tsc)
    signal = received_samples(rng, symbols, lag, samples, cir_db, snr_db)
    in_phase, quadrature = quantize(signal, peak)
    tuser = (tsc << 3) | slot
    return serialize(in_phase, quadrature, transfers, tuser), symbols


def constant_burst(i, q, tsc, slot, transfers=NORMAL_TRANSFERS):
    tuser = (tsc << 3) | slot
    return [(saic_model.pack_sample(i, q), tuser) for _ in range(transfers)]


# Cases

def workload_case():
    rng = np.random.default_rng(1001)
    bursts = []
    for _ in range(6):
        tsc = int(rng.integers(0, 8))
        slot = int(rng.integers(0, 8))
        lag = int(rng.integers(0, 64))
        cir_db = float(rng.uniform(0.0, 10.0))
        transfers, _ = synthetic_burst(rng, tsc, slot, lag, cir_db=cir_db, snr_db=25.0)
        bursts.append((transfers, saic_model.CONFIG_RESET))
    return bursts


def lengths_case():
    rng = np.random.default_rng(1002)
    bursts = []
    for transfers in (312, 298, 300, 514, 512, 313):
        tsc = int(rng.integers(0, 8))
        slot = int(rng.integers(0, 8))
        lag = int(rng.integers(0, 4))
        words, _ = synthetic_burst(rng, tsc, slot, lag, transfers=transfers)
        bursts.append((words, saic_model.CONFIG_RESET))
    return bursts


def edges_case():
    rng = np.random.default_rng(1003)
    bursts = []

    # clipped at twice full scale, plus -32768 in I and Q at every derotation phase
    words, _ = synthetic_burst(rng, 2, 5, 3, snr_db=30.0, peak=65536)
    for m in range(100, 104):
        for phase in range(2):
            words[2 * m + phase] = (saic_model.pack_sample(-32768, -32768), words[2 * m + phase][1])
    bursts.append((words, saic_model.CONFIG_RESET))

    bursts.append((constant_burst(-32768, -32768, 1, 2), saic_model.CONFIG_RESET))
    bursts.append((constant_burst(0, 0, 4, 7), saic_model.CONFIG_RESET))

    # best lag 63, with the end of the burst beyond L_b
    for _ in range(50):
        words, _ = synthetic_burst(rng, 6, 0, 63, cir_db=20.0, snr_db=30.0)
        if saic_model.equalize_burst(words, saic_model.CONFIG_RESET)["lag"] == 63:
            break
    else:
        raise RuntimeError("no burst with lag 63 found")
    bursts.append((words, saic_model.CONFIG_RESET))

    # only the first transfer's tuser counts
    words, _ = synthetic_burst(rng, 3, 4, 2)
    words = [(tdata, tuser if t == 0 else (t * 37) & 0x3F) for t, (tdata, tuser) in enumerate(words)]
    bursts.append((words, saic_model.CONFIG_RESET))
    return bursts


CONFIG_VALUES = (
    0x00004043,
    0x00000000,
    0x000FFFAA,
    0xFFFFFFFF,
    0x00001054,
    0x00080037,
    0x000001B9,
    0x123FFF2F,
)


def config_case():
    rng = np.random.default_rng(1004)
    bursts = []
    for value in CONFIG_VALUES:
        tsc = int(rng.integers(0, 8))
        slot = int(rng.integers(0, 8))
        lag = int(rng.integers(0, 9))
        words, _ = synthetic_burst(rng, tsc, slot, lag)
        bursts.append((words, value))
    return bursts


def tsc_case():
    rng = np.random.default_rng(1005)
    bursts = []
    for tsc in range(8):
        slot = int(rng.integers(0, 8))
        lag = int(rng.integers(0, 9))
        words, _ = synthetic_burst(rng, tsc, slot, lag)
        bursts.append((words, saic_model.CONFIG_RESET))
    return bursts


CASES = {
    "workload": (workload_case, "Six normal bursts with one co-channel interferer, random channels and lags."),
    "lengths": (lengths_case, "Bursts of 312, 298, 300, 514, 512 and 313 transfers, the illegal ones dropped."),
    "edges": (edges_case, "Clipped and full-scale input, all -32768, all zero, lag 63, tuser changing after the first transfer."),
    "config": (config_case, "Normal bursts with a different CONFIG value before each, out-of-range fields included."),
    "tsc": (tsc_case, "One normal burst for each of the eight training codes."),
}


# Files

def stream_lines(bursts):
    stream = [(0, 0, 1 if t == PREFIX_TRANSFERS - 1 else 0) for t in range(PREFIX_TRANSFERS)]
    for words, _ in bursts:
        for t, (tdata, tuser) in enumerate(words):
            stream.append((tdata, tuser, 1 if t == len(words) - 1 else 0))
    return stream


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, directory, T=2):
    builder, description = CASES[name]
    bursts = builder()
    stream = stream_lines(bursts)
    configs = [value for _, value in bursts]
    model = saic_model.run_stream(stream, configs, T)
    accepted = len(model["results"])

    os.makedirs(directory, exist_ok=True)
    in_words = [(tlast << 38) | (tuser << 32) | tdata for tdata, tuser, tlast in stream]
    write_lines(os.path.join(directory, "in.hex"), in_words, 10)
    write_lines(os.path.join(directory, "cfg.hex"), configs, 8)
    write_lines(os.path.join(directory, "out.hex"), model["outputs"], 9)
    write_lines(os.path.join(directory, "result.hex"), model["results"], 8)
    meta = [len(stream), len(bursts), len(model["outputs"]), accepted]
    write_lines(os.path.join(directory, "meta.hex"), meta, 8)
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write(f"Generated by model/gen_cases.py. {description}\n")
    return model


README = """Test cases
==========

Every folder here is generated by ``model/gen_cases.py`` from fixed seeds,
with the expected values from the reference model at T = 2. Regenerate
them all with::

    python3 model/gen_cases.py

and never edit them by hand. The model's tests fail when a regenerated
case differs from the files here.

Files
-----

Every file holds one value per line in lowercase hexadecimal without a
prefix, for ``$readmemh``.

==============  ========  ==============================================================
file            digits    contents
==============  ========  ==============================================================
``in.hex``      10        one ``s_axis`` transfer per line: ``tlast`` in bit 38,
                          ``tuser`` in bits 37:32, ``tdata`` in bits 31:0
``cfg.hex``     8         the ``CONFIG`` value written before each input burst, in input
                          order, dropped bursts included
``out.hex``     9         one ``m_axis`` word per line: ``tlast`` in bit 35, ``tuser`` in
                          bits 34:32, ``tdata`` in bits 31:0
``result.hex``  8         the expected ``RESULT`` value after each accepted burst
``meta.hex``    8         transfers, input bursts, output words, accepted bursts
==============  ========  ==============================================================

``cfg.hex`` holds the value as written, and out-of-range fields are
clamped by the block. Every ``in.hex`` starts with a burst of four zero
transfers that ends in ``tlast``. After reset the block discards the
sample stream up to and including the first ``tlast``, so this burst
produces nothing, and it is not counted in ``meta.hex`` and has no line in
``cfg.hex``. Its transfers are counted in the first line of ``meta.hex``.

Cases
-----

=============  ===================================================================
case           bursts
=============  ===================================================================
``workload``   six normal bursts of 312 transfers with one co-channel interferer,
               noise, random channels, lags from 0 to 63, slots and training codes
``lengths``    312, 298, 300, 514, 512 and 313 transfers, of which 298, 514 and
               313 are dropped
``edges``      input clipped at full scale with -32768 at every derotation phase,
               a burst of -32768 only, an all-zero burst, a burst at lag 63, and a
               burst whose ``tuser`` changes after the first transfer
``config``     eight normal bursts with a different ``CONFIG`` value before each,
               out-of-range fields included
``tsc``        one normal burst for each of the eight training codes
=============  ===================================================================

The synthetic bursts carry symbols of +1 and -1 through a random complex
channel of four taps at each sample phase, add a second independent
burst of symbols through its own channel as the interferer, add Gaussian
noise, and rotate by ``j^m`` so that the block's derotation gives the
signal back. They are scaled to a peak of a quarter of full scale. Symbol
0 of a burst is placed at buffer address ``lag``, and the samples before it
hold only interferer and noise. A normal burst holds 156 samples per
phase, so at lags above 8 the last symbols of the burst fall beyond
``L_b`` and read as 0.

Bad layouts
-----------

``bad_layouts.py`` draws the bad placed layouts and bad LEF abstracts on
which the layout checks must fail (``make check-placed-bad`` and ``make
check-lef-bad``). It draws them for the outline in use, from the flow's
settings and outline file, into the build folder, so that they follow the
outline when it changes. Each names in its first line the check that must
fail on it.

Three scripts write bad copies of a netlist or a layout into the build
folder, for bad cases of the equivalence and floorplan checks:
``cone_mutant.py`` turns one gate in a register's input cone into another
function (``eco-equiv-bad``), ``cut_sync_reset.py`` ties the reset input of
the first gate on a register's data path that the synchronized reset
reaches to its inactive value (``equiv-reset-bad``,
``eco-equiv-reset-bad``), and ``spare_on_logic.py`` puts an unlisted spare
cell's input on a logic net (``check-final-eco-bad``).
"""


def write_all(directory, names=None, T=2):
    names = names or list(CASES)
    summary = {}
    for name in names:
        model = write_case(name, os.path.join(directory, name), T)
        summary[name] = model
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README)
    return summary


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--output", default=CASES_PATH)
    parser.add_argument("--taps", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("cases", nargs="*", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")
    summary = write_all(arguments.output, arguments.cases, arguments.taps)
    for name, model in summary.items():
        runs = [run for run in model["runs"] if run is not None]
        lags = " ".join(str(run["lag"]) for run in runs)
        print(f"{name}: {len(model['bursts'])} bursts, {len(runs)} accepted, lags {lags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

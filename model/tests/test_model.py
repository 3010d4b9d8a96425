import filecmp
import math
import os
import random
import re
import sys

import numpy as np
import pytest

MODEL_PATH = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPOSITORY = os.path.dirname(MODEL_PATH)
sys.path.insert(0, MODEL_PATH)

import gen_cases
import qr_schedule
import saic_model as model


# Arithmetic

def test_rne_ties_to_even():
    assert [model.rne(v, 1) for v in range(-4, 5)] == [-2, -2, -1, 0, 0, 0, 1, 2, 2]
    assert [model.rne(v, 2) for v in (-6, -5, -3, -2, 2, 3, 5, 6)] == [-2, -1, -1, 0, 0, 1, 1, 2]
    assert model.rne(-7, 0) == -7
    generator = random.Random(1)
    for _ in range(2000):
        value = generator.randint(-(1 << 40), 1 << 40)
        shift = generator.randint(1, 20)
        exact = value / (1 << shift)
        result = model.rne(value, shift)
        assert abs(result - exact) <= 0.5
        if abs(result - exact) == 0.5:
            assert result % 2 == 0


def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-128, 8) == -128
    assert model.sat(200, 8) == 127


def test_derotation_saturates():
    assert model.derotate(-32768, -32768, 0) == (-32768, -32768)
    assert model.derotate(-32768, -32768, 1) == (-32768, 32767)
    assert model.derotate(-32768, -32768, 2) == (32767, 32767)
    assert model.derotate(-32768, -32768, 3) == (32767, -32768)
    assert model.derotate(100, -200, 5) == (-200, -100)

    words = [model.pack_sample(-32768, -32768)] * 8
    buffers = model.write_buffers(words)
    expected = [(-32768, -32768), (-32768, 32767), (32767, 32767), (32767, -32768)]
    for m in range(4):
        for phase in range(2):
            assert model.unpack_sample(buffers[phase][m]) == expected[m]


def test_reads_beyond_length_are_zero():
    buffers = [[model.pack_sample(1000, -1000)] * 256, [model.pack_sample(7, 9)] * 256]
    assert model.read_antenna(buffers, 150, 1, 149) == -1000
    assert model.read_antenna(buffers, 150, 3, 149) == 9
    assert all(model.read_antenna(buffers, 150, antenna, 150) == 0 for antenna in range(4))


# Reciprocal square root and rotation generation

def test_rsqrt_table():
    table = model.rsqrt_table()
    assert len(table) == 64
    assert all(16384 <= entry <= 32767 for entry in table)
    for i, entry in enumerate(table):
        middle = 1 + (i + 0.5) / 32 if i < 32 else 2 + (i - 32 + 0.5) / 16
        assert entry == round(32768 / math.sqrt(middle))
    assert table[0] == 32515
    assert table[63] == 16448


def test_givens_properties():
    generator = random.Random(2)
    pairs = [(generator.randint(0, 32767), generator.randint(-32768, 32767)) for _ in range(5000)]
    pairs += [(generator.randint(0, 40), generator.randint(-40, 40)) for _ in range(2000)]
    pairs += [(0, -32768), (32767, -32768), (32767, 32767), (1, 0), (0, 1), (0, -1)]
    for r, x in pairs:
        rotation = model.givens(r, x)
        if r == 0 and x == 0:
            continue
        assert rotation["d"] == r * r + x * x < 1 << 31
        assert rotation["e"] % 2 == 0
        assert 1 << 30 <= rotation["m"] < 1 << 32
        assert abs(rotation["c"] ** 2 + rotation["s"] ** 2 - (1 << 28)) <= (1 << 28) >> 11
        root = math.sqrt(rotation["d"])
        assert abs(rotation["rho"] - min(32767, root)) <= 1 + root / 4096
        reciprocal = rotation["y1"] * 2.0 ** (rotation["e"] / 2 - 30)
        assert abs(reciprocal * root - 1) <= 1 / 4096
        assert rotation["c"] >= 0


def test_givens_zero():
    rotation = model.givens(0, 0)
    assert rotation["zero"]
    assert (rotation["c"], rotation["s"], rotation["rho"], rotation["y1"], rotation["e"]) == (16384, 0, 0, 32767, 30)


def test_zero_diagonal_saturates_filter():
    N = 8
    R = model.initial_r(64, N)
    R[2][2] = 0
    R[2][N - 1] = 100
    U, zero_diag = model.back_substitute(R, N)
    assert zero_diag
    assert U[2] == 32767

    R[2][N - 1] = 0
    U, zero_diag = model.back_substitute(R, N)
    assert zero_diag
    assert U[2] == 0


# Constrained least squares (the main channel tap fixed in the last column)

def planted_rows(generator, T, count, shift):
    """Rows whose last column is nearly a known combination of the others, with channel taps far from zero."""
    amplitude = 1 << (15 - shift)
    taps = 4 * T
    symbols = generator.choice([-1, 1], count + 3)
    filter_taps = generator.uniform(-2, 2, taps)
    filter_taps[-1] = 4.0
    channel = np.array([0.5, -0.35, 0.25]) * generator.choice([-1, 1], 3)
    rows = []
    for index in range(count):
        n = index + 3
        past = [symbols[n - 1], symbols[n - 2], symbols[n - 3]]
        x = list(generator.standard_normal(taps - 1) * amplitude / 8)
        target = amplitude * symbols[n] - amplitude * np.dot(channel, past) - np.dot(filter_taps[:-1], x)
        x.append(target / filter_taps[-1] + generator.standard_normal() * amplitude / 64)
        elements = [int(np.clip(np.rint(value), -32768, 32767)) for value in x]
        elements += [amplitude * int(past[0]), amplitude * int(past[1]), amplitude * int(past[2])]
        elements.append(amplitude * int(symbols[n]))
        rows.append(elements)
    return rows


@pytest.mark.parametrize("T", [1, 2, 3])
@pytest.mark.parametrize("count, shift", [(23, 3), (145, 4)])
def test_solution_matches_float_least_squares(T, count, shift):
    # 0.08 is 164 LSB of Q4.11, against a worst case of 0.043 seen over these seeds
    tolerance = 0.08
    N = 4 * T + 4
    generator = np.random.default_rng(100 + 10 * T + count)
    for _ in range(10):
        rows = planted_rows(generator, T, count, shift)
        R = model.qr_pass(rows, 64, N)
        U, zero_diag = model.back_substitute(R, N)
        matrix = np.array(rows, dtype=float)
        solution = np.linalg.lstsq(matrix[:, :N - 1], matrix[:, N - 1], rcond=None)[0]
        fixed = np.array(U) / 2048
        assert not zero_diag
        assert np.max(np.abs(fixed - solution)) <= tolerance
        assert np.min(np.abs(fixed[4 * T:])) > 0.1


def test_qr_history_ends_in_result():
    generator = random.Random(3)
    rows = [[generator.randint(-2000, 2000) for _ in range(12)] for _ in range(5)]
    R, history = model.qr_pass(rows, 64, 12, keep_history=True)
    assert len(history) == 5
    assert history[-1] == R
    assert all(R[k][k] >= 0 for k in range(12))


# QR schedule

SCHEDULE_TABLE = {1: (32, 160), 2: (70, 293), 3: (124, 394)}


@pytest.mark.parametrize("T", [1, 2, 3])
def test_schedule(T):
    schedule = qr_schedule.build_schedule(T)
    assert (schedule["P"], schedule["row_latency"]) == SCHEDULE_TABLE[T]
    assert qr_schedule.check_schedule(schedule) == []


@pytest.mark.parametrize("T", [1, 2, 3])
def test_broken_schedules_fail(T):
    short_rotation = qr_schedule.build_schedule(T, boundary_to_rotator=15)
    errors = qr_schedule.check_schedule(short_rotation)
    assert any("before B(0,0) + 16" in error for error in errors)
    assert any("finds level" in error for error in errors)

    schedule = qr_schedule.build_schedule(T)
    late = dict(schedule)
    late["rotator"] = dict(schedule["rotator"])
    late["rotator"][(0, schedule["N"] - 1)] += schedule["P"]
    errors = qr_schedule.check_schedule(late)
    assert any("replace level 0" in error for error in errors)

    early = dict(schedule)
    early["boundary"] = dict(schedule["boundary"])
    early["boundary"][1] -= 1
    errors = qr_schedule.check_schedule(early)
    assert any("before Q(0,0,1) + 3" in error for error in errors)


def test_schedule_package_up_to_date():
    schedules = [qr_schedule.build_schedule(T) for T in (1, 2, 3)]
    with open(qr_schedule.PACKAGE_PATH) as handle:
        assert handle.read() == qr_schedule.package_text(schedules)


def test_schedule_package_in_verilator():
    schedules = [qr_schedule.build_schedule(T) for T in (1, 2, 3)]
    build = os.path.join(REPOSITORY, "build", "model", "qr_schedule_test")
    count = qr_schedule.verify_package(schedules, build)
    assert count == sum(1 + 2 * schedule["P"] for schedule in schedules)


# Training codes

def test_training_codes_match_rtl_and_specification():
    with open(os.path.join(REPOSITORY, "rtl", "saic_pkg.sv")) as handle:
        literals = re.findall(r"26'b([01]{26})", handle.read())
    assert [literal[::-1] for literal in literals] == model.TSC_BITS
    with open(os.path.join(REPOSITORY, "doc", "specification.rst")) as handle:
        rows = re.findall(r"^([0-7])\s+((?:[01] ){25}[01])\s*$", handle.read(), re.M)
    assert len(rows) == 8
    for tsc, bits in rows:
        assert model.TSC_BITS[int(tsc)] == bits.replace(" ", "")


# Detector

def test_noise_free_detector():
    T = 2
    shift = 4
    amplitude = 1 << (15 - shift)
    U = [0] * (4 * T) + [614, -410, 205]
    products = model.channel_products(U, shift)
    generator = random.Random(5)
    symbols = [1] * 3 + [generator.choice([-1, 1]) for _ in range(142)] + [1] * 3
    y = [0] * model.BURST_SYMBOLS
    for n in model.FILTER_SYMBOLS:
        y[n] = amplitude * symbols[n] - sum(products[k] * symbols[n - 1 - k] for k in range(3))
    result = model.viterbi(y, U, shift)
    assert result["decisions"] == symbols
    soft = model.reliabilities(y, U, shift, result["decisions"])["soft"]
    assert len(soft) == 116
    for value, n in zip(soft, model.DATA_SYMBOLS):
        assert value * symbols[n] > 0
        assert 60 <= abs(value) <= 127


def test_decisions_with_interferer():
    # C/I 0 dB is near the limit of the timing search: about one burst in
    # twenty locks onto the interferer, so the thresholds leave room for that
    generator = np.random.default_rng(21)
    bursts = 40
    clean = 0
    correct = 0
    for _ in range(bursts):
        tsc = int(generator.integers(0, 8))
        lag = int(generator.integers(0, 9))
        words, symbols = gen_cases.synthetic_burst(generator, tsc, 0, lag, cir_db=0.0, snr_db=30.0)
        run = model.equalize_burst(words, model.CONFIG_RESET, 2)
        decisions = np.array(run["decisions2"])
        errors = int(np.sum(decisions[model.DATA_SYMBOLS] != symbols[model.DATA_SYMBOLS]))
        correct += 116 - errors
        clean += errors <= 2
    assert clean >= 34
    assert correct >= 0.95 * 116 * bursts


def test_whole_burst_fields():
    generator = np.random.default_rng(6)
    words, symbols = gen_cases.synthetic_burst(generator, 5, 6, 4, cir_db=10.0, snr_db=30.0)
    run = model.equalize_burst(words, 0x00002065, 2)
    assert run["config"] == {"train_shift": 5, "blind_shift": 6, "diag_load": 32}
    assert run["lag"] in range(4, 8)
    assert len(run["output_words"]) == 29
    assert [word >> 35 for word in run["output_words"]] == [0] * 28 + [1]
    assert all((word >> 32) & 7 == 6 for word in run["output_words"])
    result = run["result"]
    assert result & 0x3F == run["lag"]
    assert (result >> 6) & 7 == 6
    assert (result >> 9) & 7 == 5
    assert result >> 16 == run["R_blind"][11][11]
    first = run["soft_words"][0]
    assert model.to_signed(first & 0xFF, 8) == run["soft"][0]


def test_config_clamping():
    assert model.clamp_config(0) == {"train_shift": 3, "blind_shift": 4, "diag_load": 1}
    assert model.clamp_config(0xFFFFFFFF) == {"train_shift": 10, "blind_shift": 10, "diag_load": 4095}
    assert model.clamp_config(model.CONFIG_RESET) == {"train_shift": 3, "blind_shift": 4, "diag_load": 64}


# Generated cases

def test_cases_up_to_date(tmp_path):
    gen_cases.write_all(str(tmp_path))
    for name in list(gen_cases.CASES) + [""]:
        fresh = tmp_path / name
        committed = os.path.join(gen_cases.CASES_PATH, name)
        files = sorted(entry.name for entry in fresh.iterdir() if entry.is_file())
        match, mismatch, missing = filecmp.cmpfiles(committed, str(fresh), files, shallow=False)
        assert mismatch == [] and missing == [], f"{name}: regenerate with python3 model/gen_cases.py"


def test_case_files_consistent():
    for name in gen_cases.CASES:
        directory = os.path.join(gen_cases.CASES_PATH, name)
        lines = {}
        for file in ("in.hex", "cfg.hex", "out.hex", "result.hex", "meta.hex"):
            with open(os.path.join(directory, file)) as handle:
                lines[file] = handle.read().split()
        transfers, bursts, words, accepted = (int(value, 16) for value in lines["meta.hex"])
        assert len(lines["in.hex"]) == transfers
        assert len(lines["cfg.hex"]) == bursts
        assert len(lines["out.hex"]) == words == 29 * accepted
        assert len(lines["result.hex"]) == accepted
        tlasts = sum(int(line, 16) >> 38 & 1 for line in lines["in.hex"])
        assert tlasts == bursts + 1

#!/usr/bin/env python3
"""Burst vectors for the eq_solver testbench, from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))

import gen_cases  # noqa: E402
import saic_model  # noqa: E402

SYMBOLS = saic_model.BURST_SYMBOLS


def word16(value):
    return f"{value & 0xFFFF:04x}"


def write_values(path, values):
    path.write_text("".join(word16(v) + "\n" for v in values))


def row_table(rows_by_n, N):
    """Rows of one pass as a table of SYMBOLS x N words, zero where no row is served."""
    table = [0] * (SYMBOLS * N)
    for n, row in rows_by_n.items():
        table[n * N:(n + 1) * N] = row
    return table


def matrix(R, N):
    return [R[row][col] for row in range(N) for col in range(N)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--T", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", type=lambda v: int(v, 0), default=saic_model.CONFIG_RESET,
                        help="CONFIG register value")
    parser.add_argument("--cir", type=float, default=10.0, help="carrier to interferer ratio in dB")
    parser.add_argument("--snr", type=float, default=25.0, help="signal to noise ratio in dB")
    args = parser.parse_args()

    T = args.T
    N = 4 * T + 4
    rng = np.random.default_rng(args.seed)
    tsc = int(rng.integers(0, 8))
    slot = int(rng.integers(0, 8))
    lag = int(rng.integers(0, 64))
    transfers, _ = gen_cases.synthetic_burst(rng, tsc, slot, lag, cir_db=args.cir, snr_db=args.snr)
    config = saic_model.clamp_config(args.config)
    run = saic_model.equalize_burst(transfers, config, T)

    known = saic_model.training_symbol_list(tsc)
    filter_rows = {
        n: saic_model.build_row(run["buffers"], run["length"], run["lag"], n, config["train_shift"], known, T)
        for n in saic_model.FILTER_SYMBOLS
    }
    train_rows = dict(zip(saic_model.TRAINING_ROWS, run["train_rows"]))
    blind_rows = dict(zip(saic_model.BLIND_ROWS, run["blind_rows"]))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_values(out / "rows_train.hex", row_table(train_rows, N))
    write_values(out / "rows_filter.hex", row_table(filter_rows, N))
    write_values(out / "rows_blind.hex", row_table(blind_rows, N))
    write_values(out / "r_train.hex", matrix(run["R_train"], N))
    write_values(out / "r_blind.hex", matrix(run["R_blind"], N))
    write_values(out / "u_train.hex", run["U_train"])
    write_values(out / "u_blind.hex", run["U_blind"])
    write_values(out / "y_train.hex", run["y1"])
    write_values(out / "y_blind.hex", run["y2"])
    write_values(out / "params.hex", [
        config["diag_load"], int(run["zero_train"]), int(run["zero_blind"]),
        run["lag"], run["tsc"],
    ])
    print(f"T={T} tsc={tsc} lag={run['lag']} diag_load={config['diag_load']} "
          f"train_shift={config['train_shift']} blind_shift={config['blind_shift']} "
          f"residual={run['residual']} zero_diag={run['zero_diag']}")


if __name__ == "__main__":
    main()

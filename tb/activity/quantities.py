"""Schedule quantities of the workload run, for the gate activity bench."""

import argparse
import math
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import qr_schedule
import saic_model

SPECIFICATION = os.path.join(REPOSITORY, "doc", "specification.rst")
TESTBENCH = os.path.join(REPOSITORY, "tb", "saic_eq_tb.sv")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def workload_bursts(case_directory):
    """Accepted bursts of the case, as (transfers, config) pairs, checked against meta.hex."""
    meta = read_hex(os.path.join(case_directory, "meta.hex"))
    words = read_hex(os.path.join(case_directory, "in.hex"))
    configs = read_hex(os.path.join(case_directory, "cfg.hex"))
    stream = [(word & 0xFFFFFFFF, (word >> 32) & 0x3F, (word >> 38) & 1) for word in words]
    bursts = saic_model.split_bursts(stream)
    if len(words) != meta[0] or len(bursts) != meta[1] or len(configs) != meta[1]:
        raise SystemExit(f"{case_directory}: in.hex and cfg.hex do not match meta.hex")
    accepted = [(burst, config) for burst, config in zip(bursts, configs)
                if saic_model.legal_length(len(burst))]
    if len(accepted) != meta[3]:
        raise SystemExit(f"{case_directory}: {len(accepted)} legal bursts, meta.hex gives {meta[3]}")
    return accepted


def record_updates(burst):
    """Lags at which the timing search takes a new best energy, from a best of 0."""
    tdata = [word for word, _ in burst]
    tsc = (burst[0][1] >> 3) & 7
    buffers = saic_model.write_buffers(tdata)
    energy = saic_model.lag_energy(saic_model.correlate(buffers, len(tdata) // 2, tsc))
    best = 0
    updates = 0
    for value in energy:
        if value > best:
            best = value
            updates += 1
    return updates


def budget_figures():
    """Phase lengths and the measured burst figure of the cycle budget section."""
    with open(SPECIFICATION) as handle:
        text = handle.read()
    section = text.split("Cycle budget at T = 2", 1)[-1].split("Clocks, resets and modes", 1)[0]
    measured = re.search(r"measured ([\d,]+) cycles", section)
    training = re.search(r"^training QR, 23 rows .*= ([\d,]+)\s*$", section, re.M)
    blind = re.search(r"^blind QR, 145 rows .*= ([\d,]+)\s*$", section, re.M)
    if not (measured and training and blind):
        raise SystemExit("specification: cycle budget section not understood")
    number = lambda match: int(match.group(1).replace(",", ""))
    return number(measured), number(training), number(blind)


def reset_hold_cycles():
    """Core cycles for which the testbench holds core_rst_n low at the start of a run."""
    with open(TESTBENCH) as handle:
        text = handle.read()
    match = re.search(r"task automatic reset_both\(\);\s*core_rst_n = 1'b0;.*?ctrl_wait\((\d+)\);\s*core_rst_n = 1'b1;",
                      text, re.S)
    if not match:
        raise SystemExit("testbench: reset_both not understood")
    return int(match.group(1))


def quantities(case_directory, T=2):
    schedule = qr_schedule.build_schedule(T)
    errors = qr_schedule.check_schedule(schedule)
    if errors:
        raise SystemExit(f"QR schedule fails its own check: {errors[0]}")
    N = schedule["N"]
    P = schedule["P"]
    depth = schedule["max_age"] + 1
    passes = [len(saic_model.TRAINING_ROWS), len(saic_model.BLIND_ROWS)]

    q = {}
    q["T"] = T
    q["N"] = N
    q["P"] = P
    q["row_latency"] = schedule["row_latency"]
    q["buffer_depth"] = depth

    # QR passes
    q["training_rows"] = passes[0]
    q["blind_rows"] = passes[1]
    q["qr_passes"] = len(passes)
    q["rows"] = sum(passes)
    q["boundary_ops"] = len(schedule["boundary"])
    q["rotations"] = len(schedule["rotator"])
    q["regfile_entries"] = N * (N + 1) // 2
    q["rotator_levels"] = N - 1
    q["rows_at_depth"] = [sum(len(range(d, rows, depth)) for rows in passes) for d in range(depth)]
    q["training_qr_cycles"] = (passes[0] - 1) * P + schedule["row_latency"]
    q["blind_qr_cycles"] = (passes[1] - 1) * P + schedule["row_latency"]
    q["qr_cycles"] = q["training_qr_cycles"] + q["blind_qr_cycles"]

    # back-substitution, twice a burst
    q["solves"] = len(passes)
    q["unknowns"] = N - 1
    q["solve_products"] = (N - 1) * N // 2
    q["boundary_edges"] = q["rows"] * q["boundary_ops"] + q["solves"] * q["unknowns"]

    # filter and detector: two trellis passes and the reliability pass
    q["filter_symbols"] = len(saic_model.FILTER_SYMBOLS)
    q["trellis_passes"] = 2
    q["reliability_passes"] = 1
    q["detector_passes"] = q["trellis_passes"] + q["reliability_passes"]
    q["filter_passes"] = q["detector_passes"]
    q["row_requests"] = q["rows"] + q["filter_passes"] * q["filter_symbols"]
    q["tail_symbols"] = saic_model.TAIL_SYMBOLS
    q["trace_bits"] = q["filter_symbols"] - saic_model.TAIL_SYMBOLS
    q["butterflies"] = 4
    q["channel_products"] = 3
    q["e2_pairs"] = 16 // 2
    q["square_steps"] = math.ceil(q["channel_products"] / 2)
    q["data_symbols"] = len(saic_model.DATA_SYMBOLS)
    q["soft_words"] = saic_model.SOFT_WORDS

    # the workload case
    bursts = workload_bursts(case_directory)
    q["bursts"] = len(bursts)
    q["record_updates_by_burst"] = [record_updates(burst) for burst, _ in bursts]
    q["record_updates"] = sum(q["record_updates_by_burst"])

    # reset: two synchronizer flops and the reset flop, of which the first
    # two edges of the run see an unknown functional reset
    q["reset_hold_cycles"] = reset_hold_cycles()
    q["reset_edges"] = q["reset_hold_cycles"] + 3 - 2

    # cycle budget of the specification
    measured, training, blind = budget_figures()
    if (training, blind) != (q["training_qr_cycles"], q["blind_qr_cycles"]):
        raise SystemExit(f"specification gives QR phases of {training} and {blind} cycles, "
                         f"the schedule {q['training_qr_cycles']} and {q['blind_qr_cycles']}")
    q["burst_cycles"] = measured
    return q


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--case", default=os.path.join(REPOSITORY, "tests", "cases", "workload"))
    parser.add_argument("--T", type=int, default=2)
    arguments = parser.parse_args()

    values = quantities(arguments.case, arguments.T)
    case = os.path.relpath(os.path.abspath(arguments.case), REPOSITORY)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by tb/activity/quantities.py from model/ and {case}, do not edit.\n")
        for name, value in values.items():
            text = " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
            handle.write(f"{name} {text}\n")
    print(f"wrote {arguments.output}, {len(values)} quantities")
    return 0


if __name__ == "__main__":
    sys.exit(main())

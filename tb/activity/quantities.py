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


def stream_bursts(case_directory):
    """Every burst after the lead-in, accepted or not, as lists of (tdata, tuser)."""
    words = read_hex(os.path.join(case_directory, "in.hex"))
    stream = [(word & 0xFFFFFFFF, (word >> 32) & 0x3F, (word >> 38) & 1) for word in words]
    return saic_model.split_bursts(stream)


def timing(burst):
    """Lag of the timing search and the number of times it takes a new best energy, from a best of 0."""
    tdata = [word for word, _ in burst]
    tsc = (burst[0][1] >> 3) & 7
    buffers = saic_model.write_buffers(tdata)
    correlation = saic_model.correlate(buffers, len(tdata) // 2, tsc)
    best = 0
    updates = 0
    for value in saic_model.lag_energy(correlation):
        if value > best:
            best = value
            updates += 1
    return saic_model.timing_search(correlation), updates


def row_reads(lag, length, symbols, T):
    """Sample buffer reads of the row builder: T addresses a row, none at or beyond the length."""
    return sum(1 for n in symbols for delay in range(T) if n + lag - delay < length)


def boundary_issue_windows(schedule, passes):
    """Cycles of a boundary operation or the cycle after one, over the QR passes of a burst."""
    period = schedule["P"]
    total = 0
    for rows in passes:
        issues = {row * period + offset for row in range(rows) for offset in schedule["boundary"].values()}
        total += len(issues | {cycle + 1 for cycle in issues})
    return total


def solve_busy_cycles(N):
    """Cycles for which back-substitution stays busy in one solve, after its start edge.

    The reciprocals of the N - 1 diagonal entries issue three cycles apart
    from the edge after the start, and a read can use one 15 edges after its
    issue. The solve reads begin on the edge after the last reciprocal. Row k
    reads columns N - 1 down to k + 1, one a cycle, and its last read needs
    the U of row k + 1, which a read can take six edges after the read that
    completes it (read, operand, product, accumulate, scale, solve). Row 0's
    U is done one edge after that, and busy clears on the next.
    """
    recip_spacing = 3
    recip_latency = 15
    u_latency = 6
    unknowns = N - 1
    last_recip = 1 + recip_spacing * (unknowns - 1)
    last_read = last_recip + 1
    for row in range(unknowns - 1, 0, -1):
        first_read = last_read + 1
        recip_ready = 1 + recip_spacing * (unknowns - row) + recip_latency
        if recip_ready > first_read:
            raise SystemExit(f"back-substitution: row {row - 1} would wait for its reciprocal")
        last_read += max(N - row, u_latency)
    return last_read + u_latency + 1


def filter_pass_cycles(T, symbols, prep_steps):
    """Cycles for which the filter stays busy in one pass, after its start edge.

    A row is requested on the edge after the start and on every take, and
    it can be taken T + 3 edges after its request. Its y reaches the
    two-entry queue T + 3 edges after the take and leaves on the next edge
    the detector is ready. The detector is ready from prep_steps + 1 edges
    after its start, which is the filter's, and then takes a y every fourth
    cycle, or every second in the reliability pass with the soft words
    drained at once. Only the third take waits, for room in the queue.
    """
    row_loop = T + 3
    first_take = 1 + row_loop
    first_accept = prep_steps + 1
    third_take = max(first_take + 2 * row_loop, first_accept + 1)
    if first_accept + 4 >= third_take + row_loop:
        raise SystemExit("filter: the detector would hold the fourth take as well")
    last_take = third_take + (symbols - 3) * row_loop
    return last_take + row_loop + 1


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
    q["boundary_delay"] = qr_schedule.BOUNDARY_RHO_WRITE
    q["rows_at_depth"] = [sum(len(range(d, rows, depth)) for rows in passes) for d in range(depth)]
    q["training_qr_cycles"] = (passes[0] - 1) * P + schedule["row_latency"]
    q["blind_qr_cycles"] = (passes[1] - 1) * P + schedule["row_latency"]
    q["qr_cycles"] = q["training_qr_cycles"] + q["blind_qr_cycles"]
    q["boundary_issue_windows"] = boundary_issue_windows(schedule, passes)
    # The busy flop is set with the first row request and clears on the
    # pass's last cycle. The first row takes 6 cycles: request, two reads and
    # two cycles back, then row_valid.
    q["first_row_cycles"] = 6
    q["qr_busy_cycles"] = q["qr_cycles"] + q["qr_passes"] * (q["first_row_cycles"] + 1)

    # back-substitution, twice a burst
    q["solves"] = len(passes)
    q["unknowns"] = N - 1
    q["solve_products"] = (N - 1) * N // 2
    q["boundary_edges"] = q["rows"] * q["boundary_ops"] + q["solves"] * q["unknowns"]
    q["solve_busy_cycles"] = solve_busy_cycles(N)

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
    q["prep_steps"] = 16
    q["filter_pass_cycles"] = filter_pass_cycles(T, q["filter_symbols"], q["prep_steps"])

    # the workload case
    bursts = workload_bursts(case_directory)
    q["bursts"] = len(bursts)
    timings = [timing(burst) for burst, _ in bursts]
    q["lag_by_burst"] = [lag for lag, _ in timings]
    q["record_updates_by_burst"] = [updates for _, updates in timings]
    q["record_updates"] = sum(q["record_updates_by_burst"])

    # Sample writes stop at the bank size, and every burst after the lead-in
    # is written, legal or not.
    q["sample_writes"] = sum(min(len(burst), saic_model.MAX_TRANSFERS) for burst in stream_bursts(case_directory))

    # sample buffer reads: the correlator's 16 groups of 29 addresses, then
    # the row builder's rows, banks taken in turn from bank 0
    q["lags"] = saic_model.LAGS
    q["lag_groups"] = saic_model.LAGS // 4
    q["group_reads"] = saic_model.TRAINING_LENGTH + 4 - 1
    requests = list(saic_model.TRAINING_ROWS) + list(saic_model.BLIND_ROWS) \
        + q["filter_passes"] * list(saic_model.FILTER_SYMBOLS)
    if len(requests) != q["row_requests"]:
        raise SystemExit(f"{len(requests)} row requests, {q['row_requests']} expected")
    q["row_reads_by_burst"] = [row_reads(lag, len(burst) // 2, requests, T)
                               for lag, (burst, _) in zip(q["lag_by_burst"], bursts)]
    q["bank_reads"] = [sum(q["lag_groups"] * q["group_reads"] + reads
                           for reads in q["row_reads_by_burst"][bank::2]) for bank in range(2)]

    # correlator: 26 terms a lag, then four squares a lag in the search. It
    # stays busy through its reads, 3 edges until the last lag has its last
    # sample, 1 to flag it written, the search, 6 squaring stages and done.
    q["correlation_terms"] = saic_model.TRAINING_LENGTH
    q["search_steps"] = saic_model.LAGS * 4
    q["correlator_busy_cycles"] = q["lag_groups"] * q["group_reads"] + 3 + 1 + q["search_steps"] + 6 + 1

    # reset: two synchronizer flops and the reset flop, of which the first
    # two edges of the run see an unknown functional reset
    q["reset_hold_cycles"] = reset_hold_cycles()
    q["reset_edges"] = q["reset_hold_cycles"] + 3 - 2
    # An enable made from flops with a synchronous reset is unknown until the
    # first of these edges.
    q["reset_flop_edges"] = q["reset_edges"] - 1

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

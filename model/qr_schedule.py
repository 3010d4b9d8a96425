"""Static modulo schedule of the QR engine, its checker and the RTL package."""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import saic_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPOSITORY, "rtl", "qr_schedule_pkg.sv")

# Unit timing, counted from the issue cycle
BOUNDARY_RHO_WRITE = 13
BOUNDARY_TO_ROTATOR = 16
ROTATOR_WRITE = 3
ROTATOR_X_READY = 3
BOUNDARY_COLLISIONS = (4, 10)

# Boundary multipliers and the stages that use them
MULTIPLIER_STAGES = {
    "M0": (1, 11),
    "M1": (1, 11),
    "M2": (5, 9),
    "M3": (7, 11),
}

READ_PORTS = 3
WRITE_PORTS = 2


def row_period(T):
    N = 4 * T + 4
    return N * (N - 1) // 2 + 4


def boundary_distance_clash(offset, others, period):
    for other in others:
        distance = (offset - other) % period
        for delta in BOUNDARY_COLLISIONS:
            if distance == delta or distance == period - delta:
                return True
    return False


def build_schedule(T, boundary_to_rotator=BOUNDARY_TO_ROTATOR, rotator_x_ready=ROTATOR_X_READY):
    """Greedy list schedule, level by level. The latencies can be overridden to make broken schedules."""
    N = 4 * T + 4
    period = row_period(T)
    boundary = {}
    rotator = {}
    boundary_slots = set()
    rotator_slots = set()
    for k in range(N):
        cycle = 0 if k == 0 else rotator[(k - 1, k)] + 3
        while cycle % period in boundary_slots or boundary_distance_clash(cycle, boundary_slots, period):
            cycle += 1
        boundary[k] = cycle
        boundary_slots.add(cycle % period)

        for j in range(k + 1, N):
            cycle = boundary[k] + boundary_to_rotator
            if k > 0:
                cycle = max(cycle, rotator[(k - 1, j)] + rotator_x_ready)
            while cycle % period in rotator_slots:
                cycle += 1
            rotator[(k, j)] = cycle
            rotator_slots.add(cycle % period)

    latest = max(list(boundary.values()) + list(rotator.values()))
    return {
        "T": T,
        "N": N,
        "P": period,
        "boundary": boundary,
        "rotator": rotator,
        "row_latency": max(boundary.values()) + BOUNDARY_RHO_WRITE + 1,
        "max_age": latest // period,
    }


# Checker

def schedule_ops(schedule, rows):
    period = schedule["P"]
    ops = []
    for r in range(rows):
        for k, offset in schedule["boundary"].items():
            ops.append((r * period + offset, "B", r, k, k))
        for (k, j), offset in schedule["rotator"].items():
            ops.append((r * period + offset, "Q", r, k, j))
    ops.sort()
    return ops


def check_dependences(schedule, rows, errors):
    N = schedule["N"]
    period = schedule["P"]

    def b(r, k):
        return r * period + schedule["boundary"][k]

    def q(r, k, j):
        return r * period + schedule["rotator"][(k, j)]

    def need(condition, text):
        if not condition:
            errors.append(text)

    for r in range(rows):
        for k in range(N):
            if k > 0:
                need(b(r, k) >= q(r, k - 1, k) + 3, f"B({r},{k}) before Q({r},{k - 1},{k}) + 3")
            if r > 0:
                need(b(r, k) >= b(r - 1, k) + 14, f"B({r},{k}) before B({r - 1},{k}) + 14")
            for j in range(k + 1, N):
                need(q(r, k, j) >= b(r, k) + 16, f"Q({r},{k},{j}) before B({r},{k}) + 16")
                if k > 0:
                    need(q(r, k, j) >= q(r, k - 1, j) + 3, f"Q({r},{k},{j}) before Q({r},{k - 1},{j}) + 3")
                if r > 0:
                    need(q(r, k, j) >= q(r - 1, k, j) + 4, f"Q({r},{k},{j}) before Q({r - 1},{k},{j}) + 4")
                if r + 1 < rows:
                    need(b(r + 1, k) + 16 > q(r, k, j),
                         f"c, s of B({r + 1},{k}) replace level {k} before Q({r},{k},{j})")


def check_resources(schedule, rows, errors):
    ops = schedule_ops(schedule, rows)
    issues = {}
    reads = {}
    writes = {}
    multipliers = {}
    for cycle, kind, r, k, j in ops:
        key = (cycle, kind)
        if key in issues:
            errors.append(f"two {kind} operations issue in cycle {cycle}: {issues[key]} and {(r, k, j)}")
        issues[key] = (r, k, j)
        reads[cycle] = reads.get(cycle, 0) + 1
        if kind == "B":
            write_cycle = cycle + BOUNDARY_RHO_WRITE
            for name, stages in MULTIPLIER_STAGES.items():
                for stage in stages:
                    use = (name, cycle + stage)
                    if use in multipliers:
                        errors.append(f"{name} in cycle {cycle + stage} used by B{multipliers[use]} and B{(r, k)}")
                    multipliers[use] = (r, k)
        else:
            write_cycle = cycle + ROTATOR_WRITE
        writes[write_cycle] = writes.get(write_cycle, 0) + 1

    for cycle, count in reads.items():
        if count > READ_PORTS:
            errors.append(f"{count} register-file reads in cycle {cycle}")
    for cycle, count in writes.items():
        if count > WRITE_PORTS:
            errors.append(f"{count} register-file writes in cycle {cycle}")


class Versions:
    """Values that become visible at given cycles."""

    def __init__(self):
        self.entries = {}

    def put(self, key, cycle, value, errors):
        history = self.entries.setdefault(key, [])
        if any(visible == cycle for visible, _ in history):
            errors.append(f"{key} written twice for cycle {cycle}")
        history.append((cycle, value))

    def get(self, key, cycle):
        best = None
        for visible, value in self.entries.get(key, []):
            if visible <= cycle and (best is None or visible > best[0]):
                best = (visible, value)
        return None if best is None else best[1]


def check_data(schedule, rows, errors, seed=1):
    """Run random rows through the schedule cycle by cycle and compare R with the sequential update."""
    N = schedule["N"]
    generator = random.Random(seed)
    diag_load = 64
    data = [[generator.randint(-4096, 4095) for _ in range(N)] for _ in range(rows)]
    expected = saic_model.qr_pass(data, diag_load, N)

    start = -(1 << 30)
    register_file = Versions()
    for k in range(N):
        for j in range(k, N):
            register_file.put((k, j), start, diag_load if j == k else 0, errors)
    elements = Versions()
    for r in range(rows):
        for j in range(N):
            elements.put((r, j), start, (0, data[r][j]), errors)
    rotations = Versions()

    for cycle, kind, r, k, j in schedule_ops(schedule, rows):
        label = f"B({r},{k})" if kind == "B" else f"Q({r},{k},{j})"
        level, x = elements.get((r, j), cycle)
        if level != k:
            errors.append(f"{label} in cycle {cycle} takes x[{j}] of level {level}")
        entry = register_file.get((k, j), cycle - 1)
        if kind == "B":
            rotation = saic_model.givens(entry, x)
            register_file.put((k, k), cycle + BOUNDARY_RHO_WRITE, rotation["rho"], errors)
            rotations.put(k, cycle + BOUNDARY_TO_ROTATOR, (r, rotation["c"], rotation["s"]), errors)
        else:
            held = rotations.get(k, cycle)
            if held is None or held[0] != r:
                errors.append(f"Q({r},{k},{j}) in cycle {cycle} finds level {k} c, s of row {held and held[0]}")
                continue
            entry_new, x_new = saic_model.rotate(held[1], held[2], entry, x)
            register_file.put((k, j), cycle + ROTATOR_WRITE, entry_new, errors)
            elements.put((r, j), cycle + ROTATOR_X_READY, (k + 1, x_new), errors)

    end = 1 << 40
    for k in range(N):
        for j in range(k, N):
            value = register_file.get((k, j), end)
            if value != expected[k][j]:
                errors.append(f"R[{k}][{j}] is {value} after {rows} rows, sequential update gives {expected[k][j]}")


def check_schedule(schedule, rows=None):
    """Every dependence, port, multiplier and lifetime rule over several rows in flight."""
    if rows is None:
        rows = max(8, schedule["max_age"] + 4)
    errors = []
    period = schedule["P"]
    boundary_slots = [offset % period for offset in schedule["boundary"].values()]
    rotator_slots = [offset % period for offset in schedule["rotator"].values()]
    if len(set(boundary_slots)) != len(boundary_slots):
        errors.append("boundary offsets repeat modulo P")
    if len(set(rotator_slots)) != len(rotator_slots):
        errors.append("rotator offsets repeat modulo P")
    for index, offset in enumerate(boundary_slots):
        if boundary_distance_clash(offset, boundary_slots[:index], period):
            errors.append(f"boundary offset {offset} is 4 or 10 from another modulo P")
    if schedule["max_age"] > 7:
        errors.append("age does not fit 3 bits")
    check_dependences(schedule, rows, errors)
    check_resources(schedule, rows, errors)
    check_data(schedule, rows, errors)
    return errors


# Package writer

def package_text(schedules):
    lines = []
    lines.append("// Generated by model/qr_schedule.py, do not edit.")
    lines.append("package qr_schedule_pkg;")
    lines.append("")

    def scalar_function(name, comment, field):
        lines.append(f"  // {comment}")
        lines.append(f"  function automatic int {name}(input int t);")
        lines.append("    case (t)")
        for schedule in schedules:
            lines.append(f"      {schedule['T']}: {name} = {schedule[field]};")
        lines.append(f"      default: {name} = 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    scalar_function("period", "P for T = t", "P")
    scalar_function("row_latency", "offset of the last rho write plus one", "row_latency")
    scalar_function("max_age", "largest floor(offset / P) of any operation", "max_age")

    lines.append("  // boundary operation issued at slot (cycle mod P): {valid, level[3:0], age[2:0]}")
    lines.append("  function automatic logic [7:0] boundary_op(input int t, input int slot);")
    lines.append("    boundary_op = '0;")
    lines.append("    case (t)")
    for schedule in schedules:
        period = schedule["P"]
        lines.append(f"      {schedule['T']}: begin")
        lines.append("        case (slot)")
        for k, offset in sorted(schedule["boundary"].items(), key=lambda item: item[1] % period):
            lines.append(f"          {offset % period}: boundary_op = {{1'b1, 4'd{k}, 3'd{offset // period}}};")
        lines.append("          default: boundary_op = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: boundary_op = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  // rotator operation issued at slot: {valid, level[3:0], column[3:0], age[2:0]}")
    lines.append("  function automatic logic [11:0] rotator_op(input int t, input int slot);")
    lines.append("    rotator_op = '0;")
    lines.append("    case (t)")
    for schedule in schedules:
        period = schedule["P"]
        lines.append(f"      {schedule['T']}: begin")
        lines.append("        case (slot)")
        for (k, j), offset in sorted(schedule["rotator"].items(), key=lambda item: item[1] % period):
            lines.append(f"          {offset % period}: rotator_op = {{1'b1, 4'd{k}, 4'd{j}, 3'd{offset // period}}};")
        lines.append("          default: rotator_op = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: rotator_op = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def expected_table(schedules):
    """Text the package self-test prints, one line per function value."""
    lines = []
    for schedule in schedules:
        T = schedule["T"]
        period = schedule["P"]
        lines.append(f"{T} period {period} row_latency {schedule['row_latency']} max_age {schedule['max_age']}")
        boundary = {offset % period: (k, offset // period) for k, offset in schedule["boundary"].items()}
        rotator = {offset % period: (k, j, offset // period) for (k, j), offset in schedule["rotator"].items()}
        for slot in range(period):
            word = 0
            if slot in boundary:
                k, age = boundary[slot]
                word = (1 << 7) | (k << 3) | age
            lines.append(f"{T} b {slot} {word:02x}")
            word = 0
            if slot in rotator:
                k, j, age = rotator[slot]
                word = (1 << 11) | (k << 7) | (j << 3) | age
            lines.append(f"{T} q {slot} {word:03x}")
    return lines


SELF_TEST = """module qr_schedule_dump;
  initial begin
    for (int t = 1; t <= 3; t++) begin
      $display("%0d period %0d row_latency %0d max_age %0d", t,
               qr_schedule_pkg::period(t), qr_schedule_pkg::row_latency(t), qr_schedule_pkg::max_age(t));
      for (int slot = 0; slot < qr_schedule_pkg::period(t); slot++) begin
        $display("%0d b %0d %02x", t, slot, qr_schedule_pkg::boundary_op(t, slot));
        $display("%0d q %0d %03x", t, slot, qr_schedule_pkg::rotator_op(t, slot));
      end
    end
    $finish;
  end
endmodule
"""

ELABORATION_TEST = """module qr_schedule_elab #(
  parameter int T = 2
) (
  output logic [7:0]  boundary_first,
  output logic [11:0] rotator_first
);
  localparam int P = qr_schedule_pkg::period(T);
  localparam int LATENCY = qr_schedule_pkg::row_latency(T);
  localparam logic [7:0] BOUNDARY_FIRST = qr_schedule_pkg::boundary_op(T, 0);
  localparam logic [11:0] ROTATOR_FIRST = qr_schedule_pkg::rotator_op(T, P - 1);
  assign boundary_first = LATENCY > P ? BOUNDARY_FIRST : 8'd0;
  assign rotator_first = ROTATOR_FIRST;
endmodule
"""


def verify_package(schedules, build_directory):
    """Lint the package, elaborate it as constants and compare every value that Verilator prints."""
    os.makedirs(build_directory, exist_ok=True)
    elaboration = os.path.join(build_directory, "qr_schedule_elab.sv")
    with open(elaboration, "w") as handle:
        handle.write(ELABORATION_TEST)
    dump = os.path.join(build_directory, "qr_schedule_dump.sv")
    with open(dump, "w") as handle:
        handle.write(SELF_TEST)

    def run(command):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{' '.join(command)} failed:\n{result.stdout}{result.stderr}")
        return result

    run(["verilator", "--lint-only", "-Wall", PACKAGE_PATH])
    for T in (1, 2, 3):
        run(["verilator", "--lint-only", "-Wall", f"-GT={T}", "--top-module", "qr_schedule_elab",
             PACKAGE_PATH, elaboration])

    object_directory = os.path.join(build_directory, "obj_dump")
    run(["verilator", "--binary", "-j", "4", "--Mdir", object_directory, "--top-module", "qr_schedule_dump",
         PACKAGE_PATH, dump])
    result = run([os.path.join(object_directory, "Vqr_schedule_dump")])
    printed = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("-")]
    expected = expected_table(schedules)
    if printed != expected:
        mismatches = [(a, b) for a, b in zip(printed, expected) if a != b][:5]
        raise RuntimeError(f"package values differ from the schedule: {mismatches}, "
                           f"{len(printed)} lines against {len(expected)}")
    return len(expected)


def main():
    parser = argparse.ArgumentParser(description="QR modulo schedule")
    parser.add_argument("--check-only", action="store_true", help="check, do not write the package")
    parser.add_argument("--verify", action="store_true", help="lint and simulate the package with Verilator")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "model", "qr_schedule"))
    arguments = parser.parse_args()

    schedules = [build_schedule(T) for T in (1, 2, 3)]
    failed = False
    for schedule in schedules:
        errors = check_schedule(schedule)
        status = "ok" if not errors else f"{len(errors)} errors"
        print(f"T={schedule['T']} N={schedule['N']} P={schedule['P']} row_latency={schedule['row_latency']} "
              f"max_age={schedule['max_age']} check {status}")
        for error in errors[:20]:
            print("  " + error)
        failed = failed or bool(errors)
    if failed:
        return 1

    if not arguments.check_only:
        with open(PACKAGE_PATH, "w") as handle:
            handle.write(package_text(schedules))
        print(f"wrote {os.path.relpath(PACKAGE_PATH, REPOSITORY)}")
    if arguments.verify:
        count = verify_package(schedules, arguments.build)
        print(f"package verified, {count} values")
    return 0


if __name__ == "__main__":
    sys.exit(main())

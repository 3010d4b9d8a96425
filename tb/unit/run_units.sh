#!/usr/bin/env bash
# Unit benches of the RTL: generate vectors, build and run each bench in Verilator.
# Everything is written under build/unit/, or UNIT_OUT. Prints "N passed, M failed" last.
set -u
cd "$(dirname "${BASH_SOURCE[0]}")/../.." || exit 1

OUT=${UNIT_OUT:-build/unit}
VEC=$OUT/vectors
OBJ=$OUT/obj
LOG=$OUT/logs
mkdir -p "$VEC" "$OBJ" "$LOG"
export PYTHONDONTWRITEBYTECODE=1

PY=${PYTHON:-python3}
RUN_TIMEOUT=${RUN_TIMEOUT:-900}
# Gated registers of one array or vector are written from one block per
# clock gate, which Verilator reports as MULTIDRIVEN.
VFLAGS=(--binary --timing --assert -j 4 -Wno-MULTIDRIVEN)

# kit models
KIT=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
M=$KIT/sg13g2_sram/verilog
S=$KIT/sg13g2_stdcell/verilog
KIT_FLAGS=(--timescale 1ns/1ps -Wno-SPECIFYIGN -DFUNCTIONAL)
SRAM_CORE=$M/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_256X32=$M/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SRAM_64X64=$M/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SRAM_256X16=$M/RM_IHPSG13_1P_256x16_c2_bm_bist.v
CELLS=("$S/sg13g2_udp.v" "$S/sg13g2_stdcell.v")
[ -n "${PDK_ROOT:-}" ] || echo "PDK_ROOT is not set: benches with kit models will fail"

passed=0
failed=0
declare -A BIN VEC_OK

pass_run() { passed=$((passed + 1)); echo "PASS  $1"; }
fail_run() { failed=$((failed + 1)); echo "FAIL  $1: $2"; }

# gen KEY COMMAND...
gen() {
  local key=$1; shift
  if "$PY" "$@" > "$LOG/gen_$key.log" 2>&1; then
    VEC_OK[$key]=1
  else
    VEC_OK[$key]=0
    echo "vectors $key failed, see $LOG/gen_$key.log"
  fi
}

# build NAME TOP VERILATOR_ARGS...
build() {
  local name=$1 top=$2; shift 2
  local dir=$OBJ/$name
  rm -f "$dir/$top"
  if verilator "${VFLAGS[@]}" --top-module "$top" -Mdir "$dir" -o "$top" "$@" \
       > "$LOG/build_$name.log" 2>&1 && [ -x "$dir/$top" ]; then
    BIN[$name]=$dir/$top
  else
    BIN[$name]=
    echo "build $name failed, see $LOG/build_$name.log"
  fi
}

# run LABEL BUILD VECTOR_KEY|- PASS_REGEX PLUSARGS...
run() {
  local label=$1 name=$2 key=$3 pattern=$4; shift 4
  local log=$LOG/run_$label.log rc
  if [ -z "${BIN[$name]:-}" ]; then
    fail_run "$label" "build $name failed"; return
  fi
  if [ "$key" != - ] && [ "${VEC_OK[$key]:-0}" != 1 ]; then
    fail_run "$label" "vectors $key failed"; return
  fi
  timeout "$RUN_TIMEOUT" "${BIN[$name]}" "$@" > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ]; then
    fail_run "$label" "exit $rc, see $log"
  elif ! grep -Eq "$pattern" "$log"; then
    fail_run "$label" "no pass line, see $log"
  else
    pass_run "$label"
  fi
}

# xfail LABEL BUILD FAIL_REGEX PLUSARGS...
# A bad case passes only when the bench's last verdict is a failure that
# matches FAIL_REGEX.
xfail() {
  local label=$1 name=$2 pattern=$3; shift 3
  local log=$LOG/run_$label.log
  if [ -z "${BIN[$name]:-}" ]; then
    fail_run "$label" "build $name failed"; return
  fi
  timeout "$RUN_TIMEOUT" "${BIN[$name]}" "$@" > "$log" 2>&1
  if grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | grep -Eq "$pattern"; then
    pass_run "$label (fails as it must)"
  else
    fail_run "$label" "no failing read reported, see $log"
  fi
}

# front: reset, clock gate, memories, sample input, correlator
build reset_sync reset_sync_tb "${KIT_FLAGS[@]}" rtl/reset_sync.sv "${CELLS[@]}" tb/unit/reset_sync_tb.sv
run reset_sync reset_sync - '^BENCH PASS$'

build clock_gate clock_gate_tb "${KIT_FLAGS[@]}" rtl/clock_gate.sv "${CELLS[@]}" tb/unit/clock_gate_tb.sv
run clock_gate clock_gate - '^BENCH PASS$'

build sram sram_tb "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_64x64.sv rtl/sram_256x16.sv rtl/sbuf_ram.sv \
  "$SRAM_256X32" "$SRAM_64X64" "$SRAM_256X16" "$SRAM_CORE" "${CELLS[@]}" tb/unit/sram_tb.sv
run sram sram - '^BENCH PASS$'

gen sample_in tb/unit/sample_in_vectors.py --output "$VEC/sample_in"
build sample_in sample_in_tb "${KIT_FLAGS[@]}" rtl/reset_sync.sv rtl/clock_gate.sv rtl/sample_in.sv rtl/sbuf_ram.sv \
  rtl/sram_256x32.sv "$SRAM_256X32" "$SRAM_CORE" "${CELLS[@]}" tb/unit/sample_in_tb.sv
run sample_in_s1 sample_in sample_in '^BENCH PASS$' +vectors="$VEC/sample_in" +seed=1
run sample_in_s2_gap0 sample_in sample_in '^BENCH PASS$' +vectors="$VEC/sample_in" +seed=2 +gap=0
run sample_in_s3_gap50 sample_in sample_in '^BENCH PASS$' +vectors="$VEC/sample_in" +seed=3 +gap=50

gen correlator tb/unit/correlator_vectors.py --output "$VEC/correlator"
build correlator correlator_tb "${KIT_FLAGS[@]}" rtl/saic_pkg.sv rtl/clock_gate.sv rtl/correlator.sv rtl/sbuf_ram.sv \
  rtl/sram_256x32.sv rtl/sram_64x64.sv "$SRAM_256X32" "$SRAM_64X64" "$SRAM_CORE" "${CELLS[@]}" tb/unit/correlator_tb.sv
run correlator correlator correlator '^BENCH PASS$' +vectors="$VEC/correlator"

# QR boundary, register file, row builder
gen qr_boundary tb/unit/qr_boundary_vectors.py "$VEC/qr_boundary.vec" --seed 1
build qr_boundary qr_boundary_tb "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/qr_boundary.sv "${CELLS[@]}" \
  tb/unit/qr_boundary_tb.sv
run qr_boundary qr_boundary qr_boundary '^PASS$' +vectors="$VEC/qr_boundary.vec"

for t in 1 2 3; do
  build r_regfile_T$t r_regfile_tb -GT=$t "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/r_regfile.sv "${CELLS[@]}" \
    tb/unit/r_regfile_tb.sv
  run r_regfile_T$t r_regfile_T$t - '^PASS$' +verilator+seed+$t
done

for t in 1 2 3; do
  gen row_builder_T$t tb/unit/row_builder_vectors.py "$VEC/row_builder_buffer_T$t.hex" \
    "$VEC/row_builder_rows_T$t.txt" --T $t --seed $t
  build row_builder_T$t row_builder_tb -GT=$t "${KIT_FLAGS[@]}" rtl/saic_pkg.sv rtl/clock_gate.sv rtl/row_builder.sv \
    "${CELLS[@]}" tb/unit/row_builder_tb.sv
  run row_builder_T$t row_builder_T$t row_builder_T$t '^PASS$' \
    +buffer="$VEC/row_builder_buffer_T$t.hex" +rows="$VEC/row_builder_rows_T$t.txt"
done

# QR rotator, back substitution, filter, solver
QR_RTL=(rtl/qr_schedule_pkg.sv rtl/clock_gate.sv rtl/qr_boundary.sv rtl/r_regfile.sv rtl/qr_sequencer.sv rtl/qr_rotator.sv
        rtl/back_subst.sv rtl/st_filter.sv rtl/eq_solver.sv)
gen qr_rotator tb/unit/qr_rotator_vectors.py --out "$VEC/qr_rotator_s1" --seed 1
for t in 2 1; do
  build qr_rotator_T$t qr_rotator_tb -GT=$t "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/qr_rotator.sv "${CELLS[@]}" \
    tb/unit/qr_rotator_tb.sv
  run qr_rotator_T$t qr_rotator_T$t qr_rotator '^PASS: qr_rotator' +vectors="$VEC/qr_rotator_s1"

  gen back_subst_T$t tb/unit/back_subst_vectors.py --out "$VEC/back_subst_T${t}_s1" --T $t --seed 1
  build back_subst_T$t back_subst_tb -GT=$t "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/qr_boundary.sv rtl/r_regfile.sv \
    rtl/qr_rotator.sv rtl/back_subst.sv "${CELLS[@]}" tb/unit/back_subst_tb.sv
  run back_subst_T$t back_subst_T$t back_subst_T$t '^PASS: back_subst' +vectors="$VEC/back_subst_T${t}_s1"

  gen st_filter_T$t tb/unit/st_filter_vectors.py --out "$VEC/st_filter_T${t}_s1" --T $t --seed 1
  build st_filter_T$t st_filter_tb -GT=$t "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/qr_rotator.sv rtl/st_filter.sv \
    "${CELLS[@]}" tb/unit/st_filter_tb.sv
  run st_filter_T$t st_filter_T$t st_filter_T$t '^PASS: st_filter' +vectors="$VEC/st_filter_T${t}_s1"
  run st_filter_T${t}_stall90 st_filter_T$t st_filter_T$t '^PASS: st_filter' +vectors="$VEC/st_filter_T${t}_s1" +stall=90

  build eq_solver_T$t eq_solver_tb -GT=$t "${KIT_FLAGS[@]}" "${QR_RTL[@]}" "${CELLS[@]}" tb/unit/eq_solver_tb.sv
  for s in 1 2 3 4 5 6; do
    case $s in
      1|2) c=0x00004043 ;;
      3) c=0x000fff43 ;;
      4) c=0x00000154 ;;
      5) c=0x00020a6a ;;
      6) c=0x00080075 ;;
    esac
    gen eq_solver_T${t}_s$s tb/unit/eq_solver_vectors.py --out "$VEC/eq_solver_T${t}_s$s" --T $t --seed $s --config $c
    run eq_solver_T${t}_s$s eq_solver_T$t eq_solver_T${t}_s$s '^PASS: eq_solver' \
      +vectors="$VEC/eq_solver_T${t}_s$s" +seed=$s +stall=40
  done
  d=$((t + 3))
  run eq_solver_T${t}_delay$d eq_solver_T$t eq_solver_T${t}_s1 '^PASS: eq_solver' \
    +vectors="$VEC/eq_solver_T${t}_s1" +delay_min=$d +delay_max=$d
done

# back end: detector, soft output, registers
gen viterbi tb/unit/viterbi_vectors.py --out "$VEC/viterbi" --seed 1
build viterbi viterbi_tb "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/viterbi.sv "${CELLS[@]}" tb/unit/viterbi_tb.sv
run viterbi viterbi viterbi '^PASS viterbi:' +vectors="$VEC/viterbi"

build soft_out soft_out_tb "${KIT_FLAGS[@]}" rtl/clock_gate.sv rtl/soft_out.sv "${CELLS[@]}" tb/unit/soft_out_tb.sv
run soft_out soft_out - '^PASS soft_out:'

build axil_regs axil_regs_tb rtl/axil_regs.sv tb/unit/axil_regs_tb.sv
run axil_regs axil_regs - '^PASS axil_regs$'

# STATUS on the top level
BELOW_TOP=(rtl/saic_pkg.sv rtl/qr_schedule_pkg.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/sram_64x64.sv
           rtl/sram_256x16.sv rtl/sbuf_ram.sv rtl/sample_in.sv rtl/correlator.sv rtl/row_builder.sv rtl/r_regfile.sv
           rtl/qr_boundary.sv rtl/qr_rotator.sv rtl/qr_sequencer.sv rtl/back_subst.sv rtl/st_filter.sv rtl/eq_solver.sv
           rtl/viterbi.sv rtl/soft_out.sv rtl/axil_regs.sv rtl/eq_control.sv)
KIT_ALL=("$SRAM_256X32" "$SRAM_64X64" "$SRAM_256X16" "$SRAM_CORE" "${CELLS[@]}")
for t in 2 1; do
  build status_T$t status_tb -GT=$t "${KIT_FLAGS[@]}" "${BELOW_TOP[@]}" rtl/saic_eq.sv "${KIT_ALL[@]}" tb/unit/status_tb.sv
  run status_T$t status_T$t - '^BENCH PASS$'
done

# Bad case: a copy of saic_eq that leaves the banks being finished out of
# banks_full must fail the tlast sweep.
BAD=$OBJ/status_finishing_bad
mkdir -p "$BAD"
sed "s/ + {1'b0, finishing}//" rtl/saic_eq.sv > "$BAD/saic_eq.sv"
if cmp -s rtl/saic_eq.sv "$BAD/saic_eq.sv"; then
  echo "no finishing term found in the banks_full count of rtl/saic_eq.sv"
  fail_run status_finishing_bad "the bad copy equals rtl/saic_eq.sv"
else
  build status_finishing_bad status_tb "${KIT_FLAGS[@]}" "${BELOW_TOP[@]}" "$BAD/saic_eq.sv" "${KIT_ALL[@]}" \
    tb/unit/status_tb.sv
  xfail status_finishing_bad status_finishing_bad '^BENCH FAIL [0-9]+ reads, first k=[-+][0-9]+ phase [01] '
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

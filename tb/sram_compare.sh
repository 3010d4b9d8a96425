#!/bin/bash
# Compares the bench's SRAM models with the kit's: tb/sram_compare.sh [--broken] [OUT_DIR]
#
# With --broken the bench's models lose the read of a word during its write,
# and the run must then fail.
set -euo pipefail

broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
out=${1:-build/sims/sram-compare$([ $broken = 1 ] && echo -bad || true)}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out"
mkdir -p "$out"

# The kit's macros get kit_ in front of their names, so both sets can stand in one run.
for size in 256x32 64x64 256x16; do
  sed "s/^module RM_IHPSG13_1P_/module kit_RM_IHPSG13_1P_/" "$kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v" > "$out/kit_$size.v"
done

models=tb/sram_models.sv
if [ $broken = 1 ]; then
  models=$out/sram_models_broken.sv
  grep -v "shown <= merged;" tb/sram_models.sv > "$models"
  if cmp -s tb/sram_models.sv "$models"; then
    echo "the broken copy is no different from the models"
    exit 1
  fi
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --Mdir "$out/obj" \
  --top-module sram_compare_tb -o compare \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out"/kit_*.v "$models" tb/sram_compare_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "the comparison does not build"; exit 1; }

status=0
"$out/obj/compare" +seed=1 > "$out/run.log" 2>&1 || status=$?
tail -n 8 "$out/run.log"
verdict=$(grep -h "^SRAM COMPARE" "$out/run.log" | tail -n 1 || true)
if [ $broken = 0 ] && [ $status = 0 ] && [[ $verdict == "SRAM COMPARE PASS"* ]]; then
  echo "passed, see $out/run.log"
elif [ $broken = 1 ] && [ $status = 0 ] && [[ $verdict == "SRAM COMPARE FAIL"* ]]; then
  echo "the broken models failed, as they must, see $out/run.log"
else
  echo "failed (exit $status), see $out/run.log"
  exit 1
fi

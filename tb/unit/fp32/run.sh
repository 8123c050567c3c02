#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the FP32 unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_fp32
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module fp32_tb \
  --Mdir "$out/obj" -o fp32_tb \
  "$root/rtl/fp32_add.sv" "$root/rtl/fp32_mul.sv" "$root/rtl/fp32_min.sv" \
  "$root/tb/abacot_random_pkg.sv" "$root/tb/unit/fp32/fp32_reference_pkg.sv" "$root/tb/unit/fp32/fp32_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/fp32_tb" "$@" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"

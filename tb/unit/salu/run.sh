#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the semiring ALU unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_salu
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module salu_tb \
  --Mdir "$out/obj" -o salu_tb \
  "$root/rtl/abacot_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/fp32_add.sv" "$root/rtl/fp32_mul.sv" "$root/rtl/fp32_min.sv" "$root/rtl/salu.sv" \
  "$root/tb/abacot_random_pkg.sv" "$root/tb/unit/fp32/fp32_reference_pkg.sv" "$root/tb/unit/salu/salu_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/salu_tb" "$@" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"

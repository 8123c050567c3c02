#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the merge sorter unit testbench
# ============================================================================

# Usage: run.sh [WAYS ...], seeds from SEEDS (default 1 2 3 4)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
ways_list=${*:-"12 16 20"}
seeds=${SEEDS:-"1 2 3 4"}
failed=0

cd "$root"
for ways in $ways_list; do
  out=$root/build/unit_msort/k$ways
  mkdir -p "$out"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module msort_tb \
    -GWAYS="$ways" --Mdir "$out/obj" -o msort_tb -f tb/unit/msort/msort_tb.f \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

  for seed in $seeds; do
    log=$out/seed$seed.log
    "$out/obj/msort_tb" +seed="$seed" +verilator+error+limit+50 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "%Error" "$log"; then
      echo "k=$ways seed $seed pass"
    else
      echo "k=$ways seed $seed FAIL, see $log"
      failed=1
    fi
  done
done
exit $failed

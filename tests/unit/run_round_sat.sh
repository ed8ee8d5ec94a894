#!/usr/bin/env bash
# Builds and runs the round unit testbench with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/round/sim}
seeds=${*:-1 2 3}

mkdir -p "$build_dir"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module sse_round_sat_tb -Mdir "$build_dir" -o sse_round_sat_tb \
  "$rtl_dir/sse_round_sat.sv" "$root/tests/unit/sse_round_sat_tb.sv" > "$build_dir/build.log" 2>&1 \
  || { cat "$build_dir/build.log"; echo "build failed"; exit 1; }

status=0
for seed in $seeds; do
  echo "seed $seed"
  log="$build_dir/seed_$seed.log"
  if ! "$build_dir/sse_round_sat_tb" "+seed=$seed" +verilator+quiet > "$log" 2>&1; then
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  grep '^FAIL' "$log" | head -n 20 || true
  grep 'directed values' "$log" || true
  echo "${summary:-no summary line}"
  if [[ ! "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    status=1
  fi
done
exit $status

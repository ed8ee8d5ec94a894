#!/usr/bin/env bash
# Builds and runs the MAC lane unit testbench with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
clock_gate=${CLOCK_GATE:-$root/rtl/sse_clock_gate.sv}
build_dir=${BUILD_DIR:-$root/build/mac/sim}
seeds=${*:-1 2 3}

build() {
  local gate=$1
  local dir=$2
  mkdir -p "$dir"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module sse_mac_lane_tb -Mdir "$dir" -o sse_mac_lane_tb \
    "$root/tests/unit/icg_model.sv" "$gate" \
    "$rtl_dir/sse_mac_lane.sv" "$rtl_dir/sse_round_sat.sv" \
    "$root/tests/unit/sse_mac_lane_tb.sv" > "$dir/build.log" 2>&1 \
    || { cat "$dir/build.log"; echo "build failed"; return 1; }
}

build "$clock_gate" "$build_dir" || exit 1

status=0
for seed in $seeds; do
  echo "seed $seed"
  log="$build_dir/seed_$seed.log"
  if ! "$build_dir/sse_mac_lane_tb" "+seed=$seed" +verilator+quiet > "$log" 2>&1; then
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  grep '^FAIL' "$log" | head -n 20 || true
  grep '^lane clock:' "$log" || true
  echo "${summary:-no summary line}"
  if [[ ! "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    status=1
  fi
done

# open clock gate
# The bench must fail on a gate with its test enable tied high, and by the
# lane clock check, because the core's ports show nothing of this fault.
# The two builds run one after the other and in folders of their own: built side by side, one
# nested in the other, the open gate's compile once missed its precompiled header in CI.
open_dir="${build_dir}_open_gate"
open_log="$open_dir/seed_1.log"
idle_fail='^FAIL at edge [0-9]+: lane clock pulsed [0-9]+ times in'
echo "open clock gate, seed 1"
caught=0
if build "$root/tests/cases/mutants/sse_clock_gate_open.sv" "$open_dir"; then
  "$open_dir/sse_mac_lane_tb" +seed=1 +verilator+quiet > "$open_log" 2>&1 && open_status=0 || open_status=$?
  grep -E "$idle_fail" "$open_log" | head -n 3 || true
  grep '^lane clock:' "$open_log" || true
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$open_log" | tail -n 1 || echo "no summary line"
  if [[ $open_status -ne 0 ]] && grep -qE "$idle_fail" "$open_log"; then
    caught=1
  fi
fi
if [[ $caught -eq 1 ]]; then
  echo "open clock gate caught"
else
  echo "open clock gate not caught"
  status=1
fi
exit $status

#!/usr/bin/env bash
# make signoff over several levels
# usage: scripts/signoff_levels.sh LEVEL...
#
# A flat run needs up to about 20 GB in detailed routing, so at most two flows run at once, and
# the sign-off runs, each at -j 8, follow one another as the flows finish. Every level-dependent
# variable is given to each level's make, and the parent's make variables and thread override are
# cleared, so that no level builds into another's folder or at another thread count.
set -uo pipefail
cd "$(dirname "$0")/.."

[[ $# -gt 0 ]] || { echo "usage: $0 LEVEL..."; exit 2; }
levels=("$@")
out=build/signoff-levels
rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

# memory in use on the machine, sampled every 10 s
baseline=$(awk '/^MemTotal/ { total = $2 } /^MemAvailable/ { free = $2 } END { printf "%.1f", (total - free) / 1048576 }' /proc/meminfo)
( while sleep 10; do
    awk '/^MemTotal/ { total = $2 } /^MemAvailable/ { free = $2 } END { printf "%.1f\n", (total - free) / 1048576 }' /proc/meminfo
  done ) > "$out/memory_gb.txt" &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

level_make() {
  local level=$1
  shift
  env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u FLOW_THREADS \
    -u LEVEL -u SETUP -u DESIGN_JSON -u BUILD -u FINAL -u SIGNOFF_CONFIG -u SIGNOFF_RUN -u SIGNOFF_NAME \
    /usr/bin/time -f "elapsed %e s, largest process %M kB" \
    make --no-print-directory LEVEL="$level" SETUP="flow/$level/setup.tcl" DESIGN_JSON="designs/$level.json" \
      BUILD="build/$level" FINAL="build/$level" SIGNOFF_CONFIG="signoff/$level.toml" \
      SIGNOFF_RUN="build/signoff/$level" "$@"
}

flow() {
  local level=$1
  {
    echo "level $level: setup flow/$level/setup.tcl, design designs/$level.json, build build/$level, sign-off signoff/$level.toml into build/signoff/$level"
    level_make "$level" final
  } > "$out/$level.flow.log" 2>&1
  echo "$level $?" >> "$out/flows_done"
}

# flows, two at a time
: > "$out/flows_done"
running=0
{ for level in "${levels[@]}"; do
  if [[ $running -ge 2 ]]; then
    wait -n
    running=$((running - 1))
  fi
  echo "flow $level: started $(date +%T), log $out/$level.flow.log"
  flow "$level" &
  running=$((running + 1))
done; wait; } &
flows=$!

# sign-off runs, one at a time, in the order the flows finish
failed=()
done_count=0
while [[ $done_count -lt ${#levels[@]} ]]; do
  if [[ $(wc -l < "$out/flows_done") -le $done_count ]]; then
    sleep 20
    continue
  fi
  done_count=$((done_count + 1))
  read -r level status < <(sed -n "${done_count}p" "$out/flows_done")
  if [[ $status -ne 0 ]]; then
    echo "flow $level: FAIL ($(date +%T)), see $out/$level.flow.log"
    failed+=("$level(flow)")
    continue
  fi
  echo "flow $level: done $(date +%T); sign-off started, log $out/$level.signoff.log"
  level_make "$level" signoff > "$out/$level.signoff.log" 2>&1
  status=$?
  grep -E '^SIGNOFF (PASS|FAIL|ERROR|PARTIAL)|^own checks failed|^make signoff' "$out/$level.signoff.log"
  if [[ $status -ne 0 ]]; then
    echo "sign-off $level: FAIL ($(date +%T))"
    failed+=("$level(sign-off)")
  else
    echo "sign-off $level: PASS ($(date +%T))"
  fi
done
wait $flows

peak=$(sort -n "$out/memory_gb.txt" | tail -n 1)
echo "levels: ${levels[*]}; $(( ($(date +%s) - started) / 60 )) min; memory in use at most ${peak:-?} GB (${baseline} GB at the start)"
for level in "${levels[@]}"; do
  for part in flow signoff; do
    [[ -f $out/$level.$part.log ]] && echo "$level $part: $(grep -E '^elapsed' "$out/$level.$part.log" | tail -n 1)"
  done
done
if [[ ${#failed[@]} -gt 0 ]]; then
  echo "make signoff: FAIL ${failed[*]}"
  exit 1
fi
echo "make signoff: PASS ${levels[*]}"

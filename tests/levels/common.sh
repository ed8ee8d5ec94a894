# Shared by the level self-tests: sourced with the level's setup in $setup
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
openroad_run="timeout 900 openroad -no_init -no_splash -exit -threads 2"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

[[ -f ${setup:-} ]] || fail "no level setup '${setup:-}'"
level=$(basename "$(dirname "$setup")")
targets=$(dirname "$setup")/targets.tcl
[[ -f $targets ]] || fail "no targets $targets"

# A target's value, read by sourcing the level's targets as the checks do
target() {
  echo "source $targets; puts \"TARGET \$$1\"" > "$work/target.tcl"
  $openroad_run "$work/target.tcl" 2>&1 | sed -n 's/^TARGET //p'
}

# Runs one of the project's checks: 0 on PASS, 1 on a miss that it counted. A run that ends in
# neither could not be made, and fails the test.
# usage: run_check LOG SHOWN MISSED SCRIPT [NAME=VALUE...]
run_check() {
  local log=$1 shown=$2 missed=$3 script=$4
  shift 4
  env SETUP="$setup" LEVEL="$level" "$@" $openroad_run "$script" > "$log" 2>&1
  local status=$?
  grep -E "$shown" "$log"
  local verdict
  verdict=$(tail -n 1 "$log")
  if [[ $status -eq 0 && $verdict == PASS ]]; then
    return 0
  fi
  if [[ $status -eq 1 && $verdict == FAIL ]] && grep -qE "$missed" "$log"; then
    return 1
  fi
  tail -n 5 "$log"
  fail "the check did not run (exit $status, see above)"
}

#!/usr/bin/env bash
# The floorplan check on a level's placed database must fail with another outline's targets and
# on a copy with a fixed cell in a halo, and pass with the level's own targets.
# usage: tests/levels/floorplan_targets.sh DB SETUP OTHER_TARGETS
db=${1:?usage: $0 DB SETUP OTHER_TARGETS}
setup=${2:?usage: $0 DB SETUP OTHER_TARGETS}
other_targets=${3:?usage: $0 DB SETUP OTHER_TARGETS}
source "$(dirname "$0")/common.sh"

[[ -f $db ]] || fail "no database $db"
[[ -f $other_targets ]] || fail "no targets $other_targets"
shown='^(MISS|FIGURE)'
missed='^FIGURE floorplan_items_missed [1-9]'

# another outline's targets
echo "== $db with $other_targets"
run_check "$work/other.log" "$shown" "$missed" scripts/check_floorplan.tcl DB="$db" TARGETS="$other_targets" \
  && fail "the check passed with $other_targets"
grep -q '^MISS utilization' "$work/other.log" || fail "utilization was not missed"
grep -q '^MISS outline' "$work/other.log" || fail "the outline was not missed"

# a fixed cell in a halo
echo "== copy of $db with a shadow flop in the halo of u_coef_b1"
DB="$db" OUT="$work/spoiled.odb" $openroad_run tests/cases/floorplan/fixed_on_halo.tcl > "$work/spoil.log" 2>&1 \
  || { tail -n 5 "$work/spoil.log"; fail "no spoiled copy"; }
grep '^moved' "$work/spoil.log"
run_check "$work/spoiled.log" "$shown" "$missed" scripts/check_floorplan.tcl DB="$work/spoiled.odb" \
  && fail "the check passed a fixed cell in a halo"
grep -q '^MISS fixed_cells' "$work/spoiled.log" || fail "the fixed cell was not found"

# the level's own targets
echo "== $db with $targets"
run_check "$work/own.log" "$shown" "$missed" scripts/check_floorplan.tcl DB="$db" \
  || fail "the check failed with its own targets"
echo PASS

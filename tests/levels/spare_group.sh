#!/usr/bin/env bash
# The spare cell check must fail on a copy of a level's placed database without one spare group,
# and pass on the database itself.
# usage: tests/levels/spare_group.sh DB SETUP
db=${1:?usage: $0 DB SETUP}
setup=${2:?usage: $0 DB SETUP}
source "$(dirname "$0")/common.sh"

[[ -f $db ]] || fail "no database $db"
shown='^(FIGURE spare_groups|FIGURE spare_reach|error: the (plan|database)|[0-9]+ faults)'
missed='^[0-9]+ faults$'
planned=$(target spare_group_count)
[[ $planned =~ ^[0-9]+$ ]] || fail "no spare_group_count in $targets"

# one group removed
echo "== copy of $db without one spare group"
DB="$db" OUT="$work/spoiled.odb" $openroad_run tests/cases/spare_cells/remove_group.tcl > "$work/spoil.log" 2>&1 \
  || { tail -n 5 "$work/spoil.log"; fail "no spoiled copy"; }
grep '^removed' "$work/spoil.log"
run_check "$work/spoiled.log" "$shown" "$missed" scripts/spare_cells.tcl DB="$work/spoiled.odb" \
  && fail "the check passed a database without a group"
grep -qx "FIGURE spare_groups $((planned - 1))" "$work/spoiled.log" || fail "the missing group was not counted"

# the database as placed
echo "== $db"
run_check "$work/own.log" "$shown" "$missed" scripts/spare_cells.tcl DB="$db" \
  || fail "the check failed on the database as placed"
echo PASS

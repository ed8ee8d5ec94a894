#!/usr/bin/env bash
# Runs one of the project's own checks and holds its verdict to signoff/pending
# usage: scripts/own_check.sh KEY COMMAND...
# A failing check passes here only while signoff/pending lists KEY with its figure and reason,
# and a passing check fails while KEY is still listed, so that the row is removed.
set -uo pipefail
key=$1
shift
pending=signoff/pending
log=build/own/$key.log
mkdir -p build/own

"$@" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|PASS|FAIL)' "$log" | sed "s/^/$key: /"
listed=0
if [ -f "$pending" ] && grep -qE "^$key[[:space:]]" "$pending"; then
    listed=1
fi

if [ $status -eq 0 ] && ! tail -n 1 "$log" | grep -qx PASS; then
    echo "$key: exit 0 without a closing PASS, see $log"
    exit 1
fi
if [ $status -ne 0 ] && [ $listed -eq 1 ]; then
    echo "$key: open, listed in $pending"
    exit 0
fi
if [ $status -ne 0 ]; then
    tail -n 5 "$log"
    echo "$key: FAIL, see $log"
    exit 1
fi
if [ $listed -eq 1 ]; then
    echo "$key: passes but is still listed in $pending; remove the row"
    exit 1
fi
echo "$key: PASS"

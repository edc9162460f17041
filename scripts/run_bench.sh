#!/bin/bash
# Bench run and verdict
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run_bench.sh NAME LOG COMMAND.." >&2
  exit 1
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
: > "$log"

# Run the bench, showing its own progress lines as they come, with or without a time stamp
"$@" > "$log" 2>&1 &
simulation=$!
tail --pid=$simulation -n +1 -f "$log" | grep --line-buffered -E "^(\[[^]]*\] )?([a-z-]+: |ERROR )|$name (PASS|FAIL)|^FIGURE "
wait $simulation
status=$?

# Pass only on a clean exit, one PASS line and no FAIL
passes=$(grep -c "^$name PASS" "$log")
if [ "$status" -ne 0 ] || [ "$passes" -ne 1 ] || grep -q "$name FAIL" "$log"; then
  echo "$name: FAILED (exit $status), log in $log" >&2
  exit 1
fi
echo "$name: passed, log in $log"

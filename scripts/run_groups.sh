#!/usr/bin/env bash
# Runs each group of make targets side by side. A group is one argument, its
# targets separated by spaces, and runs them in turn through run_checks.sh.
# Each group's output is kept apart and printed whole once all have ended.
set -u
logs=$(mktemp -d)
pids=()
index=0
for group in "$@"; do
  index=$((index + 1))
  scripts/run_checks.sh $group > "$logs/$index.log" 2>&1 &
  pids+=($!)
done

failed=0
index=0
for pid in "${pids[@]}"; do
  index=$((index + 1))
  wait "$pid" || failed=$((failed + 1))
done

passed=0
failures=0
for log in $(seq 1 $index); do
  echo "=== group $log"
  cat "$logs/$log.log"
  line=$(tail -1 "$logs/$log.log")
  if [[ $line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failures=$((failures + BASH_REMATCH[2]))
  else
    echo "group $log ended without its count"
    failures=$((failures + 1))
  fi
done
rm -rf "$logs"
echo "all groups: $passed passed, $failures failed"
[ "$failed" -eq 0 ] && [ "$failures" -eq 0 ]

#!/usr/bin/env bash
# Clock check self-test
# usage: tests/cases/clock_bad/run.sh CHECK_COMMAND...
set -u
here=$(dirname "$0")
misses=0

# The short clock must pass, the delayed leaf must fail on both limits
for entry in "good.def|0|clock_check: PASS" "late_leaf.def|1|skew .* OVER LIMIT"; do
  IFS='|' read -r layout expected text <<< "$entry"
  output=$(CLOCK_LAYOUT=$here/$layout CLOCK_SDC=$here/clock.sdc CLOCK_SPEF= "$@" 2>&1)
  status=$?
  if [ $status -eq "$expected" ] && grep -q "$text" <<< "$output"; then
    echo "clock_bad: $layout: exit $status, $(grep -m1 "$text" <<< "$output" | sed 's/^clock_check: *//') -> ok"
  else
    grep '^clock_check' <<< "$output"
    echo "clock_bad: $layout: exit $status, no '$text' -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "clock_bad: $((2 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

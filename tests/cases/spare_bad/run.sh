#!/usr/bin/env bash
# Spare check self-test
# usage: tests/cases/spare_bad/run.sh CHECK_COMMAND...
set -u
here=$(dirname "$0")
misses=0

# The clean layout must pass, each faulty one must fail on its fault
for entry in "good.def|0|spare_check: PASS" "bare_square.def|1|small set missing in 1 squares" \
             "gated_spare.def|1|NOT the frame-control leaf"; do
  IFS='|' read -r layout expected text <<< "$entry"
  output=$("$@" --def "$here/$layout" 2>&1)
  status=$?
  if [ $status -eq "$expected" ] && grep -q "$text" <<< "$output"; then
    echo "spare_bad: $layout: exit $status, $(grep -m1 "$text" <<< "$output" | sed 's/^spare_check: *//') -> ok"
  else
    echo "$output"
    echo "spare_bad: $layout: exit $status, no '$text' -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "spare_bad: $((3 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

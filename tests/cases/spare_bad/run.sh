#!/usr/bin/env bash
# Spare check self-test
# usage: tests/cases/spare_bad/run.sh CHECK_COMMAND...
set -u
here=$(dirname "$0")
misses=0

# The clean layout must pass, each faulty one must fail on its fault
for entry in "good.def|0|spare_check: PASS|" "bare_square.def|1|small set missing in 1 squares|" \
             "gated_spare.def|1|NOT the frame-control leaf|" \
             "good.def|1|FAIL no .* within 100 um|--gate-groups u_unit" \
             "gate_group.def|0|full group within 38 um|--gate-groups u_unit" \
             "good.def|1|FAIL under the share|--min-share 99"; do
  IFS='|' read -r layout expected text options <<< "$entry"
  output=$("$@" --def "$here/$layout" $options 2>&1)
  status=$?
  if [ $status -eq "$expected" ] && grep -q -E "$text" <<< "$output"; then
    echo "spare_bad: $layout: exit $status, $(grep -m1 -E "$text" <<< "$output" | sed 's/^spare_check: *//') -> ok"
  else
    echo "$output"
    echo "spare_bad: $layout: exit $status, no '$text' -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "spare_bad: $((6 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

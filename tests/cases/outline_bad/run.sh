#!/usr/bin/env bash
# Outline check self-test
# usage: tests/cases/outline_bad/run.sh CHECK_COMMAND...
set -u
here=$(dirname "$0")
misses=0

# Each layout must fail on its own fault
for entry in "square.def|OUT OF RANGE|" "crowded.def|OVER LIMIT|" \
    "square.def|die area .* OVER LIMIT|--aspect 0.1 10 --max-utilization 100 --max-die-area 1000" \
    "landscape.def|height over width .*OUT OF RANGE|--portrait --max-utilization 100"; do
  IFS='|' read -r layout text options <<< "$entry"
  output=$("$@" --def "$here/$layout" $options 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q -E "$text" <<< "$output"; then
    echo "outline_bad: $layout: $(grep -E "$text" <<< "$output" | sed 's/^outline_check: //') -> ok"
  else
    echo "$output"
    echo "outline_bad: $layout: exit $status, no '$text' -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "outline_bad: $((4 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

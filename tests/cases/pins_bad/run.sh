#!/usr/bin/env bash
# Pin position check self-test
set -u
cd "$(dirname "$0")"
check=../../../scripts/pin_positions.py
misses=0

# The reference must match itself, and each changed copy must fail
for entry in "reference.def|0" "moved_pin.def|1" "narrow_strap.def|1"; do
  IFS='|' read -r layout expected <<< "$entry"
  output=$(python3 "$check" reference.def --compare "$layout" 2>&1)
  status=$?
  if [ $status -eq "$expected" ]; then
    echo "pins_bad: $layout: exit $status, $(tail -n 2 <<< "$output" | head -n 1 | sed 's/^pin_positions: //') -> ok"
  else
    echo "$output"
    echo "pins_bad: $layout: exit $status, expected $expected -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "pins_bad: $((3 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

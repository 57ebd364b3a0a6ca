#!/usr/bin/env bash
# Spare usage self-test
# usage: scripts/spare_usage_selftest.sh
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/spare_usage_bad
work=build/xor_work/spare_usage
python=${PYTHON:-python3}
mkdir -p "$work"
misses=0
total=0

# The clean B0 and the one at the limit must pass, each faulty one must fail on its fault
for entry in "b0_good.def|0|spare_usage: PASS" \
             "b0_30_gates.def|0|): 30 gates, 0 flops" \
             "b0_31_gates.def|1|change 1 uses 31 gates (limit 30)" \
             "b0_added.def|1|instance eco_buf_0 added in B0" \
             "b0_moved_spare.def|1|spare spare_00005_inv_1 moved" \
             "b0_unattributed.def|1|spare_00003_nand2_1 is used .* belongs to no change" \
             "b0_cut_off.def|1|no END DESIGN"; do
  IFS='|' read -r layout expected text <<< "$entry"
  total=$((total + 1))
  output=$("$python" scripts/spare_usage.py "$cases/a0.def" "$cases/$layout" --report "$work/${layout%.def}.rpt" 2>&1)
  status=$?
  if [ $status -eq "$expected" ] && grep -q "$text" <<< "$output"; then
    echo "spare_usage_selftest: $layout: exit $status, $(grep -m1 "$text" <<< "$output" | sed 's/^spare_usage: *//') -> ok"
  else
    echo "$output"
    echo "spare_usage_selftest: $layout: exit $status, no '$text' -> MISSED"
    misses=$((misses + 1))
  fi
done
echo "spare_usage_selftest: $((total - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

#!/usr/bin/env bash
# Scan shift self-test
set -u
cd "$(dirname "$0")/../../.."

netlist=${1:-build/flow/2_place.v}
out=build/own/scan_bad
mkdir -p "$out"
misses=0

# Expect the check to fail with the given text
expect_fail() {
  local name=$1 text=$2 log=$out/$1.log
  shift 2
  if env "$@" > "$log" 2>&1; then
    echo "scan_bad: $name: the check passed -> MISSED"
    misses=$((misses + 1))
  elif grep -q -- "$text" "$log"; then
    echo "scan_bad: $name: failed with '$(grep -m1 -- "$text" "$log")' -> ok"
  else
    echo "scan_bad: $name: failed for another reason, see $log -> MISSED"
    misses=$((misses + 1))
  fi
}

# Reset synchronizer in the reset path, as with test_mode at 0
expect_fail functional_reset "SCAN SHIFT FAIL" SHIFT_ARGS=+functional_reset scripts/scan_shift_sim.sh "$netlist"

# One flop under u_coef with its scan enable tied low
python3 - "$netlist" "$out/sce_low.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
flop = re.compile(r"(sg13g2_sdfrbp\w*\s+\\u_coef\.\S+\s*\([^;]*?\.SCE\()([^)]*)(\))", re.S)
match = flop.search(text)
if not match:
    sys.exit("scan_bad: no scan flop under u_coef")
print(f"scan_bad: SCE of {match.group(0).split()[1]} tied low")
open(sys.argv[2], "w").write(text[:match.start(2)] + "1'b0" + text[match.end(2):])
PY
expect_fail sce_low "SCAN SHIFT FAIL" OUT=$out/sce_low scripts/scan_shift_sim.sh "$out/sce_low.v"

echo "scan_bad: $((2 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

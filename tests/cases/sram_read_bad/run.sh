#!/usr/bin/env bash
# SRAM wrapper read assertion self-test
# usage: tests/cases/sram_read_bad/run.sh [CHECK_COMMAND...]
# SRAM_RTL_DIR names the folder of the wrappers (build/d0/rtl).
set -u
cd "$(dirname "$0")/../../.."
[ $# -gt 0 ] || set -- tools/sram_read_check.sh
check=("$@")

export SRAM_RTL_DIR=${SRAM_RTL_DIR:-build/d0/rtl}
out=${OUT:-build/sram_read_bad}
rm -rf "$out"
mkdir -p "$out"
misses=0

# Stop if D0's wrappers have not been made
for file in hdr_sram_1024x64.sv hdr_sram_1024x32.sv; do
  if [ ! -f "$SRAM_RTL_DIR/$file" ]; then
    echo "sram_read_bad: $SRAM_RTL_DIR/$file is missing, run make d0-rtl first"
    exit 1
  fi
done
echo "sram_read_bad: wrappers from $SRAM_RTL_DIR"

# The good schedule must pass
if "${check[@]}" good "$out/good" > "$out/good.log" 2>&1; then
  echo "sram_read_bad: good: passed -> ok"
else
  tail -5 "$out/good.log"
  echo "sram_read_bad: good: the check failed, see $out/good.log -> MISSED"
  misses=$((misses + 1))
fi

# Expect a bad schedule to fail with the assertion of both wrappers
expect_fail() {
  local name=$1 text=$2 log=$out/$1.log instance
  if "${check[@]}" "$name" "$out/$name" > "$log" 2>&1; then
    echo "sram_read_bad: $name: the check passed -> MISSED"
    misses=$((misses + 1))
    return
  fi
  for instance in u_1024x64 u_1024x32; do
    if ! grep -q -- "$instance: $text" "$log"; then
      tail -5 "$log"
      echo "sram_read_bad: $name: failed without '$text' from $instance, see $log -> MISSED"
      misses=$((misses + 1))
      return
    fi
  done
  echo "sram_read_bad: $name: failed with '$text' from both wrappers -> ok"
}

expect_fail back_to_back "read in the clock after a read"
expect_fail write_through "read and write in one clock"

# Wrappers whose read pipeline has no reset must fail the good schedule
unreset=$out/unreset_rtl
mkdir -p "$unreset"
for file in hdr_sram_1024x64.sv hdr_sram_1024x32.sv; do
  sed -e "s/read_q    <= 1'b0;/read_q    <= read_q;/" -e "s/capture_load_q <= 1'b0;/capture_load_q <= capture_load_q;/" \
    "$SRAM_RTL_DIR/$file" > "$unreset/$file"
  if cmp -s "$SRAM_RTL_DIR/$file" "$unreset/$file"; then
    echo "sram_read_bad: the resets of $file were not found -> MISSED"
    misses=$((misses + 1))
  fi
done
if SRAM_RTL_DIR=$unreset "${check[@]}" good "$out/unreset" > "$out/unreset.log" 2>&1; then
  echo "sram_read_bad: unreset: the check passed -> MISSED"
  misses=$((misses + 1))
elif ! grep -q "read pipeline unknown after reset" "$out/unreset.log"; then
  tail -5 "$out/unreset.log"
  echo "sram_read_bad: unreset: failed for another reason, see $out/unreset.log -> MISSED"
  misses=$((misses + 1))
else
  echo "sram_read_bad: unreset: failed on the unknown read pipeline -> ok"
fi

if [ $misses -ne 0 ]; then
  echo "sram_read_bad: $misses of 4 cases missed -> MISSED"
  exit 1
fi
echo "sram_read_bad: 4 of 4 cases as expected -> ok"

#!/usr/bin/env bash
# Clock-gate activity check
# usage: scripts/gate_activity.sh [FILES_F] [OUT_DIR]
#        scripts/gate_activity.sh --b0 [B0_FILES_F] [OUT_DIR]
set -u
cd "$(dirname "$0")/.."

# The B0 schedule is checked on a copy of the RTL with the B0 patch, made here
# unless a files list of such a copy is given
b0=0
if [ "${1:-}" = --b0 ]; then
  b0=1
  shift
fi
if [ $b0 -eq 1 ]; then
  out=${2:-build/gate_activity/b0}
  files=${1:-}
  plusargs=(+b0)
  cases="a b c d e f g h"
  schedule=B0
else
  out=${2:-build/gate_activity/run}
  files=${1:-rtl/files.f}
  plusargs=()
  cases="a b c d e f g"
  schedule=A0
fi
run=${GATE_ACTIVITY_RUN:-tools/gate_activity.sh}
log=$out/sim.log
start=$(date +%s.%N)
mkdir -p "$out"
rm -f "$log"

# make the B0 copy
if [ -z "$files" ]; then
  copy=$out/b0_rtl
  echo "gate_activity: B0 RTL from eco/b0_rtl.patch in $copy"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! (cd "$copy" && patch -p0 -s < "$OLDPWD/eco/b0_rtl.patch"); then
    echo "gate_activity: FAIL, eco/b0_rtl.patch does not apply"
    exit 1
  fi
  sed "s|^rtl/|$copy/rtl/|" rtl/files.f > "$copy/files.f"
  files=$copy/files.f
fi

# compile and run the bench
echo "gate_activity: $schedule schedule, sources from $files, output in $out"
$run "$files" "$out" "${plusargs[@]}"
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# A run without the bench's own lines is a failure to build or start
if [ ! -s "$log" ] || ! grep -q '^gate_activity: configured' "$log"; then
  [ -f "$log" ] && tail -20 "$log"
  echo "gate_activity: FAIL, the bench did not run (exit status $status)"
  exit 1
fi

# show the frames, the cases, the measured B0 runs and every error
grep -E '^gate_activity: (configured|.*: frame|d: stray|f: lone|g: |[0-9]+ clock-gate|[a-h] [a-z ]+: measured|case [a-h] (PASS|FAIL)|ERROR|[0-9]+ edges of|not checked)' "$log"

# Require the schedule asked for, a verdict for every case, edges on the gates and a clean finish
verdict=PASS
if ! grep -q "^gate_activity: configured for the $schedule schedule" "$log"; then
  echo "gate_activity: the bench did not check the $schedule schedule"
  verdict=FAIL
fi
for id in $cases; do
  if ! grep -q "^gate_activity: case $id PASS" "$log"; then verdict=FAIL; fi
done
checked=$(sed -n 's/^gate_activity: \([0-9]*\) edges of the root and unit gates checked.*/\1/p' "$log")
if [ -z "$checked" ] || [ "$checked" -eq 0 ]; then
  echo "gate_activity: no edges of the root and unit gates were checked"
  verdict=FAIL
fi
if grep -q '^gate_activity: ERROR' "$log" || ! grep -q '^GATE ACTIVITY PASS$' "$log" || [ "$status" -ne 0 ]; then
  verdict=FAIL
fi
printf 'gate_activity: %s %s in %.1f s, log in %s\n' "$schedule" "$verdict" "$seconds" "$log"
[ "$verdict" = PASS ]

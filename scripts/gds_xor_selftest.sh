#!/usr/bin/env bash
# GDS XOR self-test
# usage: scripts/gds_xor_selftest.sh [A0.gds]
set -u
cd "$(dirname "$0")/.."
a0=${1:-build/flow/6_final.gds}
work=build/xor_work
python=${PYTHON_EXE:-python3}
misses=0

# Check the inputs first
if [ ! -r "$a0" ]; then
  echo "gds_xor_selftest: no A0 layout $a0"
  exit 1
fi
if ! "$python" -c 'import klayout.db' 2>/dev/null; then
  echo "gds_xor_selftest: $python has no klayout module, set PYTHON_EXE"
  exit 1
fi
mkdir -p "$work"

verdict() {
  local name=$1 expected=$2 status=$3 report=$4 seconds=$5
  shift 5
  local missing=()
  for layer in "$@"; do
    awk -v name="$layer" '$1 == name && $5 > 0 { found = 1 } END { exit !found }' "$report" || missing+=("$layer")
  done
  if [ "$status" -eq "$expected" ] && [ ${#missing[@]} -eq 0 ] && grep -q '^total' "$report"; then
    echo "gds_xor_selftest: $name: exit $status, $(awk '$1 == "total" { print $2 " polygons, " $3 " um2" }' "$report") in ${seconds} s -> ok"
  else
    echo "gds_xor_selftest: $name: exit $status (expected $expected), no difference on: ${missing[*]:-} -> MISSED"
    misses=$((misses + 1))
  fi
}

# A0 against itself must be clean
echo "gds_xor_selftest: XOR of $a0 against itself"
start=$SECONDS
"$python" scripts/gds_xor.py "$a0" "$a0" --report "$work/same.rpt"
verdict "A0 against A0" 0 $? "$work/same.rpt" $((SECONDS - start))

# One cell moved by a site must fail on the base layers it carries
echo "gds_xor_selftest: moving one cell of $a0"
start=$SECONDS
if "$python" tests/cases/xor_bad/move_one_cell.py "$a0" "$work/b0_moved.gds"; then
  "$python" scripts/gds_xor.py "$a0" "$work/b0_moved.gds" --report "$work/moved.rpt"
  verdict "one cell moved" 1 $? "$work/moved.rpt" $((SECONDS - start)) Activ.drawing GatPoly.drawing Cont.drawing
else
  echo "gds_xor_selftest: one cell moved: the generator failed -> MISSED"
  misses=$((misses + 1))
fi

# A file that is no GDS must fail before any XOR
echo "gds_xor_selftest: reading a file that is no GDS"
printf 'not a layout\n' > "$work/broken.gds"
rm -f "$work/broken.rpt"
"$python" scripts/gds_xor.py "$a0" "$work/broken.gds" --report "$work/broken.rpt"
status=$?
if [ $status -eq 1 ] && [ ! -e "$work/broken.rpt" ]; then
  echo "gds_xor_selftest: unreadable B0: exit $status -> ok"
else
  echo "gds_xor_selftest: unreadable B0: exit $status (expected 1) -> MISSED"
  misses=$((misses + 1))
fi

echo "gds_xor_selftest: $((3 - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]

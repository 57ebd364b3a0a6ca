#!/usr/bin/env bash
# Clock-gate activity check self-test
# usage: scripts/gate_activity_selftest.sh
set -u
cd "$(dirname "$0")/.."

base=build/gate_activity/selftest
cases=tests/cases/gating_bad
rm -rf "$base"
mkdir -p "$base"
caught=0
missed=0

# Judge one failing run: a fail counts only where the bench ran to its
# verdict and reported errors that the clean run does not
judge() {
  local name=$1 status=$2 log=$3 dir=$4 clean_errors=$5
  if [ "$status" -eq 0 ]; then
    echo "selftest: $name passes the check -> MISSED"
    missed=$((missed + 1))
  elif ! grep -q '^gate_activity: configured' "$log" 2>/dev/null; then
    tail -3 "$dir/check.out"
    echo "selftest: $name did not run -> MISSED"
    missed=$((missed + 1))
  else
    grep '^gate_activity: ERROR' "$log" | sort > "$dir/errors.txt"
    comm -23 "$dir/errors.txt" "$clean_errors" > "$dir/new_errors.txt"
    if [ -s "$dir/new_errors.txt" ]; then
      grep -F -x -f "$dir/new_errors.txt" "$log" | head -3
      echo "selftest: $name fails with $(wc -l < "$dir/new_errors.txt") new errors -> caught"
      caught=$((caught + 1))
    else
      echo "selftest: $name fails only where the clean RTL fails -> MISSED"
      missed=$((missed + 1))
    fi
  fi
}

# Run the check on the unpatched RTL first
echo "selftest: unpatched RTL"
scripts/gate_activity.sh rtl/files.f "$base/clean/run" > "$base/clean.out" 2>&1
clean_status=$?
grep '^gate_activity: ERROR' "$base/clean/run/sim.log" 2>/dev/null | sort > "$base/clean_errors.txt"
if [ $clean_status -eq 0 ]; then
  echo "selftest: unpatched RTL passes -> ok"
else
  tail -1 "$base/clean.out"
  echo "selftest: unpatched RTL fails with $(wc -l < "$base/clean_errors.txt") errors -> FAIL"
  echo "selftest: a patch counts as caught only by errors that the unpatched run does not report"
fi

# Apply each patch to a copy of the RTL and require the check to fail on it
for patch in "$cases"/*.patch; do
  name=$(basename "$patch" .patch)
  dir=$base/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  echo "selftest: $name, $(head -1 "$patch")"
  if ! patch -p1 -s -d "$dir" < "$patch"; then
    echo "selftest: $name does not apply -> MISSED"
    missed=$((missed + 1))
    continue
  fi
  sed "s|^rtl/|$dir/rtl/|" rtl/files.f > "$dir/files.f"
  scripts/gate_activity.sh "$dir/files.f" "$dir/run" > "$dir/check.out" 2>&1
  status=$?

  # A source that does not build must stop the check before any verdict
  if [ "${name#compile_}" != "$name" ]; then
    if [ $status -ne 0 ] && grep -q 'the bench did not run' "$dir/check.out"; then
      echo "selftest: $name stops the check before the bench runs -> caught"
      caught=$((caught + 1))
    else
      tail -3 "$dir/check.out"
      echo "selftest: $name was not reported as a failed build -> MISSED"
      missed=$((missed + 1))
    fi
    continue
  fi
  judge "$name" $status "$dir/run/sim.log" "$dir" "$base/clean_errors.txt"
done

# B0 schedule on the B0 copy that the check makes from the RTL and the B0 patch
echo "selftest: B0 RTL, B0 schedule"
scripts/gate_activity.sh --b0 "" "$base/b0_clean/run" > "$base/b0_clean.out" 2>&1
b0_status=$?
b0_rtl=$base/b0_clean/run/b0_rtl
grep '^gate_activity: ERROR' "$base/b0_clean/run/sim.log" 2>/dev/null | sort > "$base/b0_clean_errors.txt"
if [ $b0_status -eq 0 ]; then
  echo "selftest: B0 RTL passes -> ok"
else
  tail -1 "$base/b0_clean.out"
  echo "selftest: B0 RTL fails with $(wc -l < "$base/b0_clean_errors.txt") errors -> FAIL"
fi

# The A0 RTL keeps both clocks running in the blanking and must fail the B0 schedule
dir=$base/b0_a0_rtl
mkdir -p "$dir"
echo "selftest: b0_a0_rtl, the unpatched RTL against the B0 schedule"
scripts/gate_activity.sh --b0 rtl/files.f "$dir/run" > "$dir/check.out" 2>&1
judge b0_a0_rtl $? "$dir/run/sim.log" "$dir" "$base/b0_clean_errors.txt"

# Apply each B0 patch to the B0 copy
for patch in "$cases"/b0/*.patch; do
  name=b0_$(basename "$patch" .patch)
  dir=$base/$name
  mkdir -p "$dir"
  if [ ! -d "$b0_rtl/rtl" ]; then
    echo "selftest: $name, no B0 copy to patch -> MISSED"
    missed=$((missed + 1))
    continue
  fi
  cp -r "$b0_rtl/rtl" "$dir/rtl"
  echo "selftest: $name, $(head -1 "$patch")"
  if ! patch -p1 -s -d "$dir" < "$patch"; then
    echo "selftest: $name does not apply -> MISSED"
    missed=$((missed + 1))
    continue
  fi
  sed "s|^rtl/|$dir/rtl/|" rtl/files.f > "$dir/files.f"
  scripts/gate_activity.sh --b0 "$dir/files.f" "$dir/run" > "$dir/check.out" 2>&1
  judge "$name" $? "$dir/run/sim.log" "$dir" "$base/b0_clean_errors.txt"
done

echo "selftest: $caught caught, $missed missed"
if [ $clean_status -ne 0 ] || [ $b0_status -ne 0 ] || [ $missed -ne 0 ]; then
  echo "selftest: FAIL"
  exit 1
fi
echo "selftest: PASS"

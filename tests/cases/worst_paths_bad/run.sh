#!/usr/bin/env bash
# Worst-path record on bad inputs; each case must fail and the good one pass
# usage: tests/cases/worst_paths_bad/run.sh SIGNOFF_RUN PATHS
set -u
cd "$(dirname "$0")/../../.."
run=${1:?sign-off run folder}
paths=${2:?router path reports}
work=build/paths_work/selftest
python=${PYTHON:-python3}
failed=0
rm -rf "$work"
mkdir -p "$work"

# Link a case to the good inputs, with its own copies of the files it spoils
make_case() {
  local name=$1
  mkdir -p "$work/$name"
  cp -rs "$(realpath "$run")" "$work/$name/run"
  cp -r "$paths" "$work/$name/paths"
}

expect() {
  local name=$1 wanted=$2
  "$python" scripts/worst_paths.py "$work/$name/run" --paths "$work/$name/paths" --record r00 --run r00 \
    --commit 0000000 -o "$work/$name/record.rst" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "worst_paths_selftest: $name passed as it must"
  elif [ "$wanted" = fail ] && [ $status -ne 0 ]; then
    echo "worst_paths_selftest: $name failed as it must: $(grep -v '^worst_paths: FAIL' "$work/$name.log" | tail -1)"
  else
    echo "worst_paths_selftest: $name ended with $status, expected to $wanted"
    failed=1
  fi
}

# Replace a linked file by a copy that can be changed
own_copy() {
  local file=$1
  cp --remove-destination "$(realpath "$file")" "$file"
}

echo "worst_paths_selftest: cases in $work"
make_case good
expect good pass

make_case bad_slack
tsv=$work/bad_slack/run/timing/func/slow_1p08V_125C/sta.tsv
own_copy "$tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "slack" && $3 == "setup" && !done { $5 = "slack"; done = 1 } { print }' \
  "$(realpath "$tsv")" > "$tsv.new" && mv "$tsv.new" "$tsv"
expect bad_slack fail

make_case no_hold_report
rm -f "$work/no_hold_report/run/timing/func/fast_1p32V_m40C/hold.rpt"
expect no_hold_report fail

make_case other_layout
sed -i 's|^def .*|def rtl/erft_hdr.sv|' "$work/other_layout/paths/layout.txt"
expect other_layout fail

make_case cut_router_report
head -c 2000 "$paths/hold_fast.rpt" > "$work/cut_router_report/paths/hold_fast.rpt"
expect cut_router_report fail

if [ $failed -ne 0 ]; then
  echo "worst_paths_selftest: FAIL"
  exit 1
fi
echo "worst_paths_selftest: PASS"

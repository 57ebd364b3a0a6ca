#!/usr/bin/env bash
# Erft-HDR testbench runs
set -u
cd "$(dirname "$0")/.."

build=build/tb
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# list the runs
runs=(
  "+test=workload +seed=1"
  "+test=blanking +seed=2"
  "+test=slope_clamp +seed=3"
  "+test=commit_idle +seed=4"
  "+test=bank_reset +seed=5"
  "+test=framing +seed=6"
  "+test=resets +seed=7"
  "+test=ahb +seed=8"
  "+test=events +seed=9"
  "+test=scenes +seed=10"
  "+test=tiny_frames +seed=11"
)
if [ $# -gt 0 ]; then runs=("$@"); fi

# build the bench unless asked to reuse it
if [ -z "${SKIP_BUILD:-}" ]; then
  echo "building in $build"
  verilator --binary --timing -j 3 --Mdir "$build/obj" -o erft_hdr_tb \
    -Wno-fatal -Wno-lint -Wno-style --top-module erft_hdr_tb \
    -DFUNCTIONAL \
    $(cat rtl/files.f) \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.v \
    tb/erft_ref_pkg.sv tb/erft_hdr_tb.sv > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "build failed"
    exit 1
  }
fi

# run each entry and report its verdict
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/erft_hdr_tb" $args +period_ns=9.433 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator adds its own report lines, which begin with "- ".
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  clocks=$(grep -m1 '^FIGURE cycles' "$log" | awk '{print $3}')
  printf '%-28s %s  %6.1f s  %s clocks\n' "$name" "$verdict" "$seconds" "${clocks:-?}"
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ "$failed" -eq 0 ]

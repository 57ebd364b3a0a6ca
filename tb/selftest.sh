#!/usr/bin/env bash
# Erft-HDR testbench self-test
set -u
cd "$(dirname "$0")/.."

build=build/tb/selftest
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# rename the design top so that the corrupting wrapper can take its place
sed 's/^module erft_hdr\b/module erft_hdr_real/' rtl/erft_hdr.sv > "$build/erft_hdr_real.sv"
grep -q '^module erft_hdr_real' "$build/erft_hdr_real.sv" || { echo "cannot rename the design top"; exit 1; }

# build the bench around the wrapper
echo "building in $build"
verilator --binary --timing -j 3 --Mdir "$build/obj" -o erft_hdr_tb \
  -Wno-fatal -Wno-lint -Wno-style --top-module erft_hdr_tb \
  -DFUNCTIONAL \
  $(grep -v '^rtl/erft_hdr.sv$' rtl/files.f) "$build/erft_hdr_real.sv" tb/erft_hdr_corrupt.sv \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  tb/erft_ref_pkg.sv tb/erft_hdr_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
}

# corruption, run, and the text the bench must print
cases=(
  "0|+test=framing +seed=6|BENCH PASS"
  "1|+test=workload|, got "
  "2|+test=workload|missing, due at clock"
  "3|+test=tiny_frames|out_eof 0"
  "4|+test=commit_idle|due at"
  "5|+test=ahb|expected the two-cycle ERROR"
  "6|+test=ahb|outside a read data phase"
  "7|+test=workload|missing, due at clock"
  "8|+test=commit_idle|expected"
  "9|+test=framing|STATUS bit 2 not set"
  "10|+test=blanking|out_eol 1"
  "11|+test=workload|expected"
  "12|+test=framing|set without its event"
)

# run each case; every corruption must end in BENCH FAIL with its message
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r corrupt args pattern <<< "$entry"
  log="$build/corrupt_$corrupt.log"
  # shellcheck disable=SC2086
  "$build/obj/erft_hdr_tb" $args +corrupt="$corrupt" +period_ns=9.433 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  first=$(grep -m1 '^ERROR' "$log" | cut -c1-110)
  if [ "$corrupt" = 0 ]; then
    [ "$last" = "BENCH PASS" ] && verdict=ok || verdict=WRONG
  elif [ "$last" != "BENCH PASS" ] && grep -q -- "$pattern" "$log"; then
    verdict=ok
  else
    verdict=WRONG
  fi
  [ "$verdict" = ok ] || failed=$((failed + 1))
  printf '%-3s %-22s %-6s %s\n' "$corrupt" "$args" "$verdict" "${first:-$last}"
done
echo "$failed self-test case(s) wrong"
[ "$failed" -eq 0 ]

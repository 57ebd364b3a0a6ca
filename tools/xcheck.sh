#!/bin/sh
# Four-state reset check of the RTL in Poppy
# usage: tools/xcheck.sh FILES_F OUT_DIR
set -u
files=${1:-rtl/files.f}
out=${2:-build/own/xcheck}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# list the sources, the kit's SRAM models and the bench
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  sed -e 's/#.*//' -e '/^ *$/d' "$files"
  echo "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  echo "tests/reset_xcheck_tb.sv"
} > "$out/files.f"

# run in four states
echo "xcheck: poppy sim, sources in $out/files.f"
poppy sim -f "$out/files.f" --top reset_xcheck_tb --seed "${SEED:-1}" --threads 1 > "$out/sim.log" 2>&1
status=$?
grep -E '^(xcheck:|XCHECK)|ERROR|[Ee]rror' "$out/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck: FAIL (exit $status), see $out/sim.log"
  exit 1
fi
echo "xcheck: PASS"

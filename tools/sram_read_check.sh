#!/bin/sh
# SRAM wrapper read schedule run in Poppy
# usage: tools/sram_read_check.sh SCHEDULE OUT_DIR
# SRAM_RTL_DIR names the folder of the wrappers (build/d0/rtl).
set -u
if [ $# -ne 2 ]; then
  echo "usage: tools/sram_read_check.sh SCHEDULE OUT_DIR"
  exit 2
fi
schedule=$1
out=$2
rtl=${SRAM_RTL_DIR:-build/d0/rtl}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# list the wrappers, the kit's SRAM models and the bench
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$rtl/hdr_sram_1024x64.sv"
  echo "$rtl/hdr_sram_1024x32.sv"
  echo "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "tests/sram_read_tb.sv"
} > "$out/files.f"

# stop on a missing simulator or source
if ! command -v poppy > /dev/null 2>&1; then
  echo "sram_read_check: poppy is not on PATH -> FAIL"
  exit 1
fi
missing=0
for file in $(grep -v '^-' "$out/files.f"); do
  if [ ! -f "$file" ]; then
    echo "sram_read_check: $file is missing"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "sram_read_check: $schedule: FAIL (missing sources)"
  exit 1
fi

# run the schedule
echo "sram_read_check: $schedule: poppy sim, sources in $out/files.f"
timeout 120 poppy sim -f "$out/files.f" --top sram_read_tb --seed "${SEED:-1}" --threads 1 \
  +schedule="$schedule" > "$out/sim.log" 2>&1
status=$?
grep -E '^sram_read_tb:|^SRAM_READ_TB|ERROR|FATAL|[Ee]rror|[Ff]atal' "$out/sim.log" | head -20

# pass only on a clean end
if [ $status -ne 0 ]; then
  echo "sram_read_check: $schedule: FAIL (exit $status), see $out/sim.log"
  exit 1
fi
if grep -qE 'ERROR|FATAL|[Ee]rror|[Ff]atal' "$out/sim.log"; then
  echo "sram_read_check: $schedule: FAIL (error lines), see $out/sim.log"
  exit 1
fi
if ! grep -q '^SRAM_READ_TB DONE' "$out/sim.log"; then
  echo "sram_read_check: $schedule: FAIL (no SRAM_READ_TB DONE line), see $out/sim.log"
  exit 1
fi
echo "sram_read_check: $schedule: PASS"

#!/bin/sh
# Clock-gate activity bench in Poppy
# usage: tools/gate_activity.sh FILES_F OUT_DIR [PLUSARG...]
set -u
files=${1:-rtl/files.f}
out=${2:-build/gate_activity/run}
[ $# -ge 2 ] && shift 2 || shift $#
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# list the sources, the kit's SRAM models, the gate cell model and the bench
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  sed -e 's/#.*//' -e '/^ *$/d' "$files"
  echo "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  echo "tests/gate_activity_tb.sv"
} > "$out/files.f"

# Run in four states on one thread, which is as fast as four for this bench
echo "gate_activity: poppy sim, sources in $out/files.f${*:+, plusargs $*}"
poppy sim -f "$out/files.f" --top gate_activity_tb --seed 1 --threads 1 --build-threads 1 "$@" > "$out/sim.log" 2>&1
status=$?
echo "gate_activity: simulator exit status $status, log in $out/sim.log"
exit $status

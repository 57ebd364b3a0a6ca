#!/usr/bin/env bash
# Erft-HDR scan shift simulation
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/2_place.v}
out=${OUT:-build/own/scan}
shift_args=${SHIFT_ARGS:-}
threads=${THREADS:-4}
lib_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
fail() { echo "scan_shift_sim: $*"; echo "scan_shift_sim: FAIL"; exit 1; }

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
echo "scan_shift_sim: netlist $netlist, work in $out"

# Make cell models from Liberty, the SRAMs as empty boxes
yosys -q -p "read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > "$out/models.log" 2>&1 || fail "cell models: see $out/models.log"
yosys -q -p "$(for size in 1024x64 1024x32; do
    echo "read_liberty -lib $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib;"
  done) write_verilog -noattr -blackboxes $out/srams.v" >> "$out/models.log" 2>&1 || fail "SRAM boxes: see $out/models.log"

# Trace the chains in the netlist
python3 scripts/scan_chains.py "$netlist" --svh "$out/chains.svh" || fail "chain trace"

# Build the bench around the netlist, unless it is built from the same files
stamp=$(cat "$out/cells.v" "$out/chains.svh" tb/models/sg13g2_slgcp_1.v "$netlist" tests/scan_shift_tb.sv | md5sum)
if [ -x "$out/obj/scan_shift_tb" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "scan_shift_sim: reusing the bench built from the same files"
else
  echo "scan_shift_sim: building with Verilator"
  start=$(date +%s)
  rm -f "$out/stamp"
  verilator --binary --timing -j "$threads" --Mdir "$out/obj" -o scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module scan_shift_tb -I"$out" \
    "$out/cells.v" "$out/srams.v" tb/models/sg13g2_slgcp_1.v "$netlist" tests/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build: see $out/build.log"; }
  echo "scan_shift_sim: built in $(( $(date +%s) - start )) s"
  echo "$stamp" > "$out/stamp"
fi

# Shift every chain from a random start
# shellcheck disable=SC2086
"$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 +seed=1 $shift_args > "$out/run.log" 2>&1
grep -E '^(scan_shift:|SCAN SHIFT)' "$out/run.log"
grep -q '^SCAN SHIFT PASS$' "$out/run.log" || { fail "the shifted patterns did not come out intact"; }
echo "scan_shift_sim: PASS"

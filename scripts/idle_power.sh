#!/usr/bin/env bash
# Erft-HDR idle power
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
layout=${2:-build/flow/6_final.def}
spef=${POWER_SPEF:-}
[ -n "$spef" ] || [ ! -f "${netlist%.v}.spef" ] || spef=${netlist%.v}.spef
out=${OUT:-build/own_power}
threads=${THREADS:-4}
rtl_list=${RTL_LIST:-rtl/files.f}
bench=${BENCH_DIR:-tb}
period=${PERIOD_NS:-9.433}
export POWER_SDC=${POWER_SDC:-constraints/erft_hdr_func.sdc}
lib_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$lib_dir/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fail() { echo "idle_power: $*"; echo "idle_power: FAIL"; exit 1; }
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
begin=$(date +%s)

for file in "$netlist" "$layout" $spef "$POWER_SDC"; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out/layout"
echo "idle_power: netlist $netlist, layout $layout, parasitics ${spef:-estimated}, work in $out"
echo "idle_power: RTL $rtl_list, bench $bench, clk at $period ns, constraints $POWER_SDC"

# Copy the layout files, so that a flow run beside this one cannot change them midway
cp "$netlist" "$layout" $spef "$out/layout/" || fail "cannot copy the layout files"
netlist=$out/layout/$(basename "$netlist")
layout=$out/layout/$(basename "$layout")
[ -z "$spef" ] || spef=$out/layout/$(basename "$spef")
echo "idle_power: netlist md5 $(md5sum < "$netlist" | cut -d' ' -f1)"

# Build a model unless its options and sources are unchanged
# usage: build NAME "OPTIONS" SOURCES...
build() {
  local name=$1 options=$2 stamp start
  shift 2
  stamp=$( (echo "$options"; cat "$@" tests/power_ports.h) | md5sum)
  if [ -x "$out/$name/V$name" ] && [ "$(cat "$out/$name.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "idle_power: reusing the $name model"
    return
  fi
  echo "idle_power: building the $name model"
  start=$(date +%s)
  rm -f "$out/$name.stamp"
  # shellcheck disable=SC2086
  verilator --cc --exe --build -j "$threads" --Mdir "$out/$name" --prefix "V$name" -CFLAGS -I"$PWD/tests" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL $options "$@" > "$out/$name.log" 2>&1 \
    || { tail -n 20 "$out/$name.log"; fail "$name build, see $out/$name.log"; }
  echo "idle_power: built $name in $(( $(date +%s) - start )) s"
  echo "$stamp" > "$out/$name.stamp"
}

if [ -n "${POWER_SKIP_SIM:-}" ]; then
  echo "idle_power: reusing the activity files in $out"
else
  # Record the ports in the workload run of the RTL bench
  # Verilator stops with an internal error when it traces the bench, so the
  # netlist is traced in a second, bench-free model that replays these ports.
  {
    echo '`verilator_config'
    grep -o 'X([a-z_]*)' tests/power_ports.h | tr -d 'X()' \
      | awk '{ printf "public_flat_rd -module \"erft_hdr_tb\" -var \"%s\"\n", $1 }'
  } > "$out/ports.vlt"
  # shellcheck disable=SC2046
  build power_tb "--timing --top-module erft_hdr_tb" "$out/ports.vlt" $(cat "$rtl_list") $sram_models \
    "$bench/models/sg13g2_slgcp_1.v" "$bench/erft_ref_pkg.sv" "$bench/erft_hdr_tb.sv" tests/power_record.cpp

  echo "idle_power: workload run of the bench"
  PORT_RECORD=$out/ports.txt "$out/power_tb/Vpower_tb" +test=workload +seed=1 +period_ns="$period" > "$out/workload.log" 2>&1 \
    || fail "the workload run ended with an error, see $out/workload.log"
  [ "$(grep -v '^- ' "$out/workload.log" | tail -n 1)" = "BENCH PASS" ] || fail "the workload run did not pass, see $out/workload.log"
  echo "idle_power: workload passed, $(wc -l < "$out/ports.txt") port steps recorded"

  # Take the windows from the bench
  windows=""
  for name in busy flush idle; do
    from=$(awk -v name=${name}_start_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log")
    to=$(awk -v name=${name}_end_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "no FIGURE ${name}_start_ns or ${name}_end_ns"
    awk -v from="$from" -v to="$to" 'BEGIN { exit !(to > from) }' || fail "empty $name window $from to $to ns"
    echo "idle_power: $name window $from to $to ns"
    windows="$windows +window=$name,$from,$to"
  done

  # Replay the ports on the netlist with an activity file for each window
  yosys -q -p "read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"
  # Compile the large netlist model with little optimization, which saves minutes
  build erft_hdr "--trace-saif --trace-underscore --timescale 1ns/1ps --top-module erft_hdr -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0" \
    "$out/cells.v" tb/models/sg13g2_slgcp_1.v "$netlist" $sram_models tests/power_harness.cpp

  echo "idle_power: replay on the netlist"
  start=$(date +%s)
  rm -f "$out"/activity_*.saif
  # shellcheck disable=SC2086
  PORT_RECORD=$out/ports.txt SAIF_PREFIX=$out/activity "$out/erft_hdr/Verft_hdr" $windows > "$out/replay.log" 2>&1
  status=$?
  grep -E '^(REPLAY|MISMATCH)' "$out/replay.log"
  [ $status -eq 0 ] || fail "the replay differs from the bench or missed a window, see $out/replay.log"
  echo "idle_power: replayed in $(( $(date +%s) - start )) s"

  # Count each window from its own start
  # Verilator counts the duration and the low times from zero, and the first
  # dump adds a toggle on every high bit, so both are taken out here.
  python3 - "$out" <<'PY' || fail "activity files"
import re, sys
out = sys.argv[1]
opened = {}
for line in open(f"{out}/replay.log"):
    words = line.split()
    if words[:1] == ["WINDOW"]:
        opened.setdefault(words[1], {})[words[2]] = int(words[3])
net = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
for name, times in opened.items():
    duration = times["closed"] - times["opened"]
    text = open(f"{out}/activity_{name}.saif").read()
    start = net.findall(open(f"{out}/activity_{name}_start.saif").read())
    rows = net.findall(text)
    if not rows or len(rows) != len(start):
        sys.exit(f"idle_power: activity_{name}.saif has {len(rows)} nets, its start file {len(start)}")
    start = iter(start)
    def rewrite(match):
        first = next(start)
        high, toggles = int(match.group(2)), int(match.group(3)) - int(first[2])
        if match.group(1) != first[0] or toggles < 0:
            sys.exit(f"idle_power: {match.group(1)} does not match {first[0]} in the start file")
        return f"({match.group(1)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"
    text = net.sub(rewrite, text)
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text)
    if count != 1:
        sys.exit(f"idle_power: no DURATION in activity_{name}.saif")
    open(f"{out}/{name}.saif", "w").write(text)
    open(f"{out}/{name}.window", "w").write(f"{duration}\n")
    print(f"idle_power: {name} activity of {len(rows)} nets over {duration / 1000:.0f} ns in {out}/{name}.saif")
PY
fi

# Report each window at the typical corner
echo "idle_power: power at the typical corner"
start=$(date +%s)
POWER_LAYOUT=$layout POWER_SPEF=$spef POWER_DIR=$out \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl > "$out/power.log" 2>&1 \
  || { grep -E 'ERROR|Error' "$out/power.log" | head -n 5; fail "power run, see $out/power.log"; }
grep '^idle_power:' "$out/power.log"
echo "idle_power: power reported in $(( $(date +%s) - start )) s"

# Compare idle with full load, without the SRAMs
python3 - "$out" <<'PY'
import re, sys
out = sys.argv[1]
log = open(f"{out}/power.log").read()
pins = int(re.search(r"idle_power: (\d+) pins in the design", log).group(1))
annotated = [int(count) for count in re.findall(r"Annotated (\d+) pin activities", log)]
print(f"idle_power: activity on {', '.join(map(str, annotated))} of {pins} pins")
if len(annotated) != 3 or min(annotated) < 0.9 * pins:
    sys.exit("idle_power: the activity covers under 90% of the pins")
power = {}
for name in ("busy", "flush", "idle"):
    rows = {row[0]: [float(value) for value in row[1:5]]
            for row in (line.split() for line in open(f"{out}/{name}.rpt"))
            if len(row) >= 5 and row[0] in ("Total", "Macro")}
    if set(rows) != {"Total", "Macro"}:
        sys.exit(f"idle_power: no Total or Macro row in {name}.rpt")
    power[name] = (rows["Total"][3] - rows["Macro"][3]) * 1e3
    if power[name] <= 0:
        sys.exit(f"idle_power: no standard-cell power in {name}.rpt")
flush_ns = int(open(f"{out}/flush.window").read()) / 1000
ratio = 100 * power["idle"] / power["busy"]
print(f"idle_power: standard-cell power busy {power['busy']:.3f} mW, flush {power['flush']:.3f} mW, idle {power['idle']:.3f} mW")
print(f"idle_power: flush energy {power['flush'] * flush_ns / 1e3:.1f} nJ over {flush_ns:.0f} ns")
print(f"idle_power: idle is {ratio:.2f}% of full load (limit 15%)")
sys.exit(0 if ratio <= 15.0 else 3)
PY
status=$?
[ $status -ne 3 ] || fail "idle power is over the limit"
[ $status -eq 0 ] || fail "power figures"
echo "idle_power: PASS in $(( $(date +%s) - begin )) s"

#!/bin/sh
# Equivalence of a layout netlist with the RTL
# usage: tools/equiv.sh NETLIST OUT_NAME
set -eu
netlist=$1
name=$2
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
sources=$(sed -e 's/#.*//' -e '/^ *$/d' rtl/files.f | tr '\n' ' ')

# eqcheck refuses paths through links and inputs in its working folder
work=$(readlink -f build)/equiv/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: working in $work"

# reference from the RTL, without the scan outputs that only the layout drives
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
# shellcheck disable=SC2086
gatesyn ref --top erft_hdr $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
echo "equiv: reference written, findings: $(wc -l < "$work/in/findings.txt")"

# netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module erft_hdr")
head_end = text.index(");", start)
head = text[start:head_end]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
text = text[:start] + head + text[head_end:]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PY

# stages of synthesis guide the search
if [ -d build/synth/stages ]; then
  cp -r build/synth/stages "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# job
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'erft_hdr'
verilog_design2_top: 'erft_hdr'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
threads: $threads
JOB

# prove; only exit 0 passes
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equiv: PASS, $netlist equals the RTL"

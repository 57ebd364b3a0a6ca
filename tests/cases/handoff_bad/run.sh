#!/bin/bash
# Bad inputs for the hand-off checks; each run must end in "handoff: FAIL"
cd "$(dirname "$0")/../../.."
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 THREADS=4 FLOW_BUILD=build/flow
cases=build/handoff_work/cases; mkdir -p $cases
PNR=${PNR:?PNR names the router command}
failed=0
expect_fail() {
  local name=$1; shift
  if env "$@" $PNR flow/handoff.tcl > $cases/$name.log 2>&1; then
    echo "case $name: PASSED, check missed the bad input"; failed=1; return 0
  fi
  echo "case $name: $(grep -m1 '^handoff: FAIL' $cases/$name.log || tail -1 $cases/$name.log)"
}

# models with slow and fast swapped
mkdir -p $cases/swapped
cp build/handoff/a0/erft_hdr_slow_1p08V_125C.lib $cases/swapped/erft_hdr_fast_1p32V_m40C.lib
cp build/handoff/a0/erft_hdr_fast_1p32V_m40C.lib $cases/swapped/erft_hdr_slow_1p08V_125C.lib
cp build/handoff/a0/erft_hdr_typ_1p20V_25C.lib $cases/swapped/
expect_fail models_swapped HANDOFF_VIEW=models HANDOFF_OUT=$cases/swapped HANDOFF_WORK=$cases

# model SDC that still sets driving cells
expect_fail model_sdc_driver HANDOFF_VIEW=corner HANDOFF_CORNER=fast_1p32V_m40C HANDOFF_SDC=constraints/erft_hdr_func.sdc \
  HANDOFF_OUT=$cases HANDOFF_WORK=$cases

# written SDCs: a source line, a name that matches nothing, a changed number
mkdir -p $cases/sdc
cp build/handoff/a0/erft_hdr_*.spef $cases/sdc/
cp build/handoff_work/a0/slack_func.txt $cases/sdc/
good=build/handoff/a0/erft_hdr_func.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat $good; } > $cases/sdc/sourced.sdc
{ cat $good; echo "set_false_path -from [get_ports no_such_port]"; } > $cases/sdc/unknown_port.sdc
sed -e 's/-period 9.4330/-period 9.0000/' $good > $cases/sdc/changed_period.sdc
for bad in sourced unknown_port changed_period; do
  expect_fail sdc_$bad HANDOFF_VIEW=readback HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C \
    HANDOFF_SDC=$cases/sdc/$bad.sdc HANDOFF_OUT=$cases/sdc HANDOFF_WORK=$cases/sdc
done

# abstract of a layout whose VDD pin is a signal
mkdir -p $cases/vdd_signal
cat > $cases/vdd_signal.tcl <<'TCL'
read_db build/flow/6_final.odb
set block [ord::get_db_block]
[$block findBTerm VDD] setSigType SIGNAL
write_db build/handoff_work/cases/vdd_signal/6_final.odb
TCL
$PNR $cases/vdd_signal.tcl > $cases/vdd_signal_make.log 2>&1 || { echo "case vdd_signal: could not build the bad layout"; tail -3 $cases/vdd_signal_make.log; failed=1; }
expect_fail abstract_vdd_signal HANDOFF_VIEW=abstract FLOW_BUILD=$cases/vdd_signal HANDOFF_OUT=$cases/vdd_signal HANDOFF_WORK=$cases/vdd_signal
if [ $failed -ne 0 ]; then
  echo "handoff self-test: FAIL"
  exit 1
fi
echo "handoff self-test: every bad input failed"

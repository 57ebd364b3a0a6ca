#!/usr/bin/env bash
# Reset X check self-test
# usage: tests/cases/xcheck_bad/run.sh CHECK_COMMAND...
set -u
cd "$(dirname "$0")/../../.."

out=build/own/xcheck_bad
mkdir -p "$out"

# Drop the register bank's reset of its live registers
sed 's/live_q <= erft_pkg::CONFIG_DEFAULT;/live_q <= live_q;/' rtl/hdr_regs.sv > "$out/hdr_regs.sv"
if cmp -s rtl/hdr_regs.sv "$out/hdr_regs.sv"; then
  echo "xcheck_bad: the reset of live_q was not found"
  exit 1
fi
sed "s|^rtl/hdr_regs.sv\$|$out/hdr_regs.sv|" rtl/files.f > "$out/files.f"
echo "xcheck_bad: live_q of the register bank has no reset"

# The check must fail on a read data phase
if "$@" "$out/files.f" "$out/run" > "$out/check.log" 2>&1; then
  echo "xcheck_bad: the check passed -> MISSED"
  exit 1
fi
if ! grep -q "ahb_hrdata in a read data phase" "$out/check.log"; then
  tail -5 "$out/check.log"
  echo "xcheck_bad: the check failed for another reason -> MISSED"
  exit 1
fi
grep -m1 "ahb_hrdata in a read data phase" "$out/check.log"
echo "xcheck_bad: the check failed on the unknown read data -> ok"

#!/usr/bin/env bash
# Idle power self-test
# usage: tests/cases/power_bad/run.sh NETLIST LAYOUT
set -u
cd "$(dirname "$0")/../../.."

good=build/own_power
out=build/own_power/bad
for name in busy flush idle; do
  [ -f "$good/$name.saif" ] && [ -f "$good/$name.window" ] \
    || { echo "power_bad: no activity of the $name window in $good, run make idle-power first"; exit 1; }
done
mkdir -p "$out"

# Give the idle window the busy window's activity
cp "$good/busy.saif" "$good/busy.window" "$good/flush.saif" "$good/flush.window" "$out/"
cp "$good/busy.saif" "$out/idle.saif"
cp "$good/busy.window" "$out/idle.window"
echo "power_bad: idle activity replaced by the busy window's"

# Expect the check to fail on the ratio
if OUT=$out POWER_SKIP_SIM=1 scripts/idle_power.sh "$@" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "power_bad: the check passed -> MISSED"
  exit 1
fi
if ! grep -q "idle power is over the limit" "$out/check.log"; then
  tail -n 5 "$out/check.log"
  echo "power_bad: the check failed for another reason -> MISSED"
  exit 1
fi
grep -E "standard-cell power|of full load" "$out/check.log"
echo "power_bad: the check failed on the idle ratio -> ok"

#!/usr/bin/env python3
"""Floorplan check self-test: perturbed copies of a placed DEF must fail."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

# Each case: name, the FAIL line it must raise, and the edit to the first SRAM
CASES = [
    ("rotated", "FAIL  macro orientation", lambda x, y, orient: (x, y, "W")),
    ("outside", "FAIL  macro in core", lambda x, y, orient: (x - 1000000, y, orient)),
    ("flipped", "FAIL  pin edge clear", lambda x, y, orient: (x, y, "FS" if orient == "N" else "N")),
]

# With pin spans in the settings: the clock pin slides 400 um along its edge
SPAN_CASES = [
    ("slid", "FAIL  pin sides", "clk"),
]


def perturb(text, edit):
    pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_\S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    match = pattern.search(text)
    if not match:
        raise SystemExit("selftest: no placed SRAM in the DEF")
    x, y, orient = edit(int(match.group(2)), int(match.group(3)), match.group(5))
    replaced = f"{match.group(1)}{x} {y}{match.group(4)}{orient}"
    return text[:match.start()] + replaced + text[match.end():]


def slide(text, pin):
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"selftest: no placed pin {pin} in the DEF")
    x, y, orient = int(match.group(2)), int(match.group(3)), match.group(5)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    west, east = int(die.group(1)), int(die.group(3))
    if min(x - west, east - x) < 20000:
        y += 400000
    else:
        x += 400000
    replaced = f"{match.group(1)}{x} {y}{match.group(4)}{orient}"
    return text[:match.start()] + replaced + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spans", action="store_true", help="the settings give pin spans")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.def_file).read_text()

    cases = [(name, expected, perturb(text, edit)) for name, expected, edit in CASES]
    if args.spans:
        cases += [(name, expected, slide(text, pin)) for name, expected, pin in SPAN_CASES]
    misses = 0
    for name, expected, bad_text in cases:
        bad = out / f"{name}.def"
        bad.write_text(bad_text)
        result = subprocess.run(command + ["--def", str(bad)], capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        caught = result.returncode == 1 and expected in result.stdout
        print(f"selftest: {name}: check exited {result.returncode}, "
              f"{'raised' if expected in result.stdout else 'did not raise'} '{expected}'"
              f" -> {'ok' if caught else 'MISSED'}")
        misses += not caught
    print(f"selftest: {len(cases) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

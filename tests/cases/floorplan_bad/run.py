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
    ("outside", "FAIL  macro in core", lambda x, y, orient: (x - 100000, y, orient)),
]


def perturb(text, edit):
    pattern = re.compile(r"(- \S+ RM_IHPSG13_1P_\S+ .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    match = pattern.search(text)
    if not match:
        raise SystemExit("selftest: no placed SRAM in the DEF")
    x, y, orient = edit(int(match.group(2)), int(match.group(3)), match.group(5))
    replaced = f"{match.group(1)}{x} {y}{match.group(4)}{orient}"
    return text[:match.start()] + replaced + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.def_file).read_text()

    misses = 0
    for name, expected, edit in CASES:
        bad = out / f"{name}.def"
        bad.write_text(perturb(text, edit))
        result = subprocess.run(command + ["--def", str(bad)], capture_output=True, text=True)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        caught = result.returncode == 1 and expected in result.stdout
        print(f"selftest: {name}: check exited {result.returncode}, "
              f"{'raised' if expected in result.stdout else 'did not raise'} '{expected}'"
              f" -> {'ok' if caught else 'MISSED'}")
        misses += not caught
    print(f"selftest: {len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

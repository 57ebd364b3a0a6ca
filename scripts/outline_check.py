#!/usr/bin/env python3
"""Erft-HDR outline check"""
import argparse
import sys

from layout_reader import Def, Lef

TARGET_UTILIZATION = 54.0
MAX_UTILIZATION = 60.0
TARGET_ASPECT = 1.6
ASPECT_RANGE = (1.5, 1.7)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--aspect", nargs=2, type=float, default=ASPECT_RANGE, metavar=("LOW", "HIGH"))
    parser.add_argument("--target-utilization", type=float, default=TARGET_UTILIZATION)
    parser.add_argument("--max-utilization", type=float, default=MAX_UTILIZATION)
    parser.add_argument("--max-die-area", type=float, help="die area limit in um2")
    parser.add_argument("--portrait", action="store_true",
                        help="take the aspect ratio as the die's height over its width")
    args = parser.parse_args()

    print(f"outline_check: reading {args.def_file}")
    lef = Lef(args.lef)
    layout = Def(args.def_file)
    missing = {master for master, *_ in layout.components.values() if master not in lef.masters}
    if missing:
        print(f"outline_check: no LEF for {', '.join(sorted(missing))}")
        print("outline_check: FAIL")
        return 1

    # Sum cells and macros; fill and decap do not count
    cells = macros = spacers = 0.0
    count = 0
    for master, *_ in layout.components.values():
        area = lef.area(master)
        if lef.is_block(master):
            macros += area
        elif "SPACER" in lef.masters[master]["class"]:
            spacers += area
        else:
            cells += area
            count += 1

    x1, y1, x2, y2 = layout.core(lef)
    width, height = x2 - x1, y2 - y1
    core = width * height
    utilization = 100.0 * (cells + macros) / core
    aspect = width / height
    if args.portrait:
        aspect = (layout.die[3] - layout.die[1]) / (layout.die[2] - layout.die[0])

    print(f"outline_check: core {width:.2f} x {height:.2f} um = {core:,.0f} um2 (die {layout.die[2]:.2f} x {layout.die[3]:.2f} um)")
    print(f"outline_check: {count} standard cells {cells:,.0f} um2, macros {macros:,.0f} um2, "
          f"fill and decap {spacers:,.0f} um2 not counted")
    failures = 0
    ok = utilization <= args.max_utilization
    failures += not ok
    print(f"outline_check: utilization {utilization:.2f}% (target {args.target_utilization:.0f}%, "
          f"limit {args.max_utilization:.0f}%) {'ok' if ok else 'OVER LIMIT'}")
    low, high = args.aspect
    ok = low <= aspect <= high
    failures += not ok
    reading = "die height over width" if args.portrait else "core width over height"
    print(f"outline_check: aspect ratio {aspect:.3f}:1, {reading} (target {TARGET_ASPECT}:1, range {low} to {high}) "
          f"{'ok' if ok else 'OUT OF RANGE'}")
    if args.max_die_area is not None:
        die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
        ok = die_area <= args.max_die_area
        failures += not ok
        print(f"outline_check: die area {die_area:,.0f} um2 (limit {args.max_die_area:,.0f} um2) "
              f"{'ok' if ok else 'OVER LIMIT'}")
    print(f"outline_check: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

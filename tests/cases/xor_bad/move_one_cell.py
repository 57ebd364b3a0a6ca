#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard-cell instance moved right by one site (0.48 um)"""
import argparse
import sys

import klayout.db as db

SITE_WIDTH = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--top", default="erft_hdr")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    master = layout.cell(args.cell)
    if top is None or master is None:
        print(f"move_one_cell: {args.source} lacks cell {args.top} or {args.cell}")
        return 1

    # Take the lowest, then leftmost instance so the same one moves every run
    instances = [inst for inst in top.each_inst() if inst.cell_index == master.cell_index() and not inst.is_regular_array()]
    if not instances:
        print(f"move_one_cell: no single {args.cell} instance under {args.top}")
        return 1
    chosen = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    before = chosen.dcplx_trans.disp
    chosen.transform(db.Trans(db.Vector(round(SITE_WIDTH / layout.dbu), 0)))
    print(f"move_one_cell: {args.cell} at ({before.x:.3f}, {before.y:.3f}) um moved to "
          f"({chosen.dcplx_trans.disp.x:.3f}, {chosen.dcplx_trans.disp.y:.3f}) um of {len(instances)} such instances")

    layout.write(args.target)
    print(f"move_one_cell: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

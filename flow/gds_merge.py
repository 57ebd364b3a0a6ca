# Erft-HDR GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    # Load the layouts of the cells and SRAMs
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {library.cells()} cells from {path}")

    # Read the DEF, taking each master from the layouts in place of its LEF view
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Stop on a master without a layout
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    empty = [name for name in used
             if not name.startswith("VIA_") and layout.cell(name).bbox().empty()]
    if empty:
        print(f"gds: FAIL {len(empty)} masters have no layout: {' '.join(sorted(empty)[:10])}")
        sys.exit(1)

    # Count pin shapes and labels of the block
    pins = 0
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 2:
            pins += top.shapes(index).size()
        if info.datatype == 25:
            labels += top.shapes(index).size()
    if pins == 0 or labels == 0:
        print(f"gds: FAIL the top cell has {pins} pin shapes and {labels} labels")
        sys.exit(1)

    layout.write(args.out)
    box = top.dbbox()
    print(f"gds: {sum(used.values())} instances of {len(used)} masters, "
          f"{pins} pin shapes, {labels} labels")
    print(f"gds: wrote {args.out}, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Erft-HDR base-layer XOR"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("gds_xor: this Python has no klayout module (run it with $PYTHON_EXE)")
    print("gds_xor: FAIL")
    sys.exit(1)

THREADS = 4
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
# Front-end mask layers. Fill is listed too, because it is drawn onto the Activ and GatPoly masks.
BASE_LAYERS = ["Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "Cont.drawing",
               "pSD.drawing", "nSD.drawing", "nSD.block", "NWell.drawing", "PWell.drawing", "PWell.block",
               "nBuLay.drawing", "nBuLay.block", "ThickGateOx.drawing", "SalBlock.drawing"]
LISTED_DIFFERENCES = 10


def progress(text, start=None):
    stamp = f" ({time.time() - start:.1f} s)" if start is not None else ""
    print(f"gds_xor: {text}{stamp}", flush=True)


def read_layer_table(path):
    table = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and match:
            table[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return table


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if not layout.top_cells():
        raise ValueError(f"{path} has no top cell")
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def shapes(layout, top, layer, store):
    index = layout.find_layer(db.LayerInfo(*layer))
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0")
    parser.add_argument("b0")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="erft_hdr")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_TABLE))
    args = parser.parse_args()
    start = time.time()

    # Base layers from the kit's layer table
    try:
        table = read_layer_table(args.layer_table)
    except (OSError, ElementTree.ParseError) as error:
        progress(f"cannot read the layer table: {error}")
        progress("FAIL")
        return 1
    missing = [name for name in BASE_LAYERS if name not in table]
    if missing:
        progress(f"not in {args.layer_table}: {', '.join(missing)}")
        progress("FAIL")
        return 1
    progress(f"{len(BASE_LAYERS)} base layers from {args.layer_table}")
    for name in BASE_LAYERS:
        progress(f"  {name:20s} = GDS {table[name][0]}/{table[name][1]}")

    # Both layouts
    layouts = []
    for path in (args.a0, args.b0):
        step = time.time()
        try:
            layout, top = read_layout(path, args.top)
        except (RuntimeError, OSError, ValueError) as error:
            progress(f"cannot use {path}: {error}".replace("\n", " "))
            progress("FAIL")
            return 1
        progress(f"read {path}: top cell {top.name}, {layout.cells()} cells in the file", step)
        layouts.append((layout, top))
    (layout_a, top_a), (layout_b, top_b) = layouts
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        progress(f"database units differ ({layout_a.dbu} against {layout_b.dbu} um)")
        progress("FAIL")
        return 1
    dbu = layout_a.dbu

    # XOR each layer in deep mode
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    for name in BASE_LAYERS:
        step = time.time()
        layer = table[name]
        region_a = shapes(layout_a, top_a, layer, store)
        region_b = shapes(layout_b, top_b, layer, store)
        count_a, count_b = region_a.count(), region_b.count()
        difference = region_a ^ region_b

        # Merge across cell borders so one change counts once
        if difference.is_empty():
            polygons = []
        else:
            difference.flatten()
            difference.merge()
            polygons = list(difference.each())
        area = sum(polygon.area() for polygon in polygons) * dbu * dbu
        rows.append((name, layer, count_a, count_b, polygons, area))
        state = "absent from both" if not count_a and not count_b else f"{len(polygons)} polygons, {area:.3f} um2"
        progress(f"{name} {layer[0]}/{layer[1]}: {state}", step)

    # Report
    differing = [row for row in rows if row[4]]
    total_polygons = sum(len(row[4]) for row in rows)
    total_area = sum(row[5] for row in rows)
    lines = [f"Erft-HDR base-layer XOR of {top_a.name}",
             f"A0: {os.path.abspath(args.a0)}",
             f"B0: {os.path.abspath(args.b0)}",
             f"layer table: {args.layer_table}",
             "",
             f"{'layer':20s} {'GDS':>7s} {'A0 shapes':>11s} {'B0 shapes':>11s} {'XOR polygons':>13s} {'XOR area um2':>13s}"]
    for name, layer, count_a, count_b, polygons, area in rows:
        lines.append(f"{name:20s} {layer[0]:>4d}/{layer[1]:<2d} {count_a:11d} {count_b:11d} {len(polygons):13d} {area:13.3f}")
    lines.append(f"{'total':20s} {'':7s} {'':11s} {'':11s} {total_polygons:13d} {total_area:13.3f}")
    for name, layer, _, _, polygons, _ in differing:
        lines += ["", f"{name}: first {min(len(polygons), LISTED_DIFFERENCES)} differences (box in um)"]
        for polygon in polygons[:LISTED_DIFFERENCES]:
            lines.append(f"  {polygon.bbox().to_dtype(dbu)}")
    drawn = [row for row in rows if row[2] or row[3]]
    lines += ["", f"{len(drawn)} of {len(rows)} base layers hold shapes ({', '.join(row[0] for row in drawn)}); "
              f"the other {len(rows) - len(drawn)} are absent from both layouts"]
    verdict = (f"FAIL: {len(differing)} of {len(drawn)} drawn base layers differ" if differing
               else f"PASS: all {len(drawn)} drawn base layers are equal")
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    progress(f"total {total_polygons} polygons, {total_area:.3f} um2, report in {args.report}", start)
    progress(verdict)
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Count the routed wires that cross cut lines of a DEF, by layer.

A horizontal cut (--hcut Y X1 X2) counts vertical wires that cross the line
y = Y between X1 and X2; a vertical cut (--vcut X Y1 Y2) counts horizontal
wires that cross x = X between Y1 and Y2. Coordinates are in microns. Each
wire of a net counts once per layer and cut; supply nets are left out.
The floorplan's track budgets in the plan are derived from these counts.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wires(path):
    """Yield (net, layer, x1, y1, x2, y2) in DEF units, and the units"""
    units = None
    in_nets = False
    net = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                yield from parse_net(" ".join(text), units)
                text = []
    if units is None or not in_nets:
        sys.exit("cut_tracks: no UNITS or NETS section in %s" % path)


def parse_net(text, units):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        return
    net = words[1]
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|NEW", text)[1:]:
        part = part.split("+")[0]
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for match in POINT.finditer(part):
            x, y = match.groups()
            if points:
                px, py = points[-1]
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield net, layer, x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--hcut", nargs=4, action="append", default=[], metavar=("NAME", "Y", "X1", "X2"))
    parser.add_argument("--vcut", nargs=4, action="append", default=[], metavar=("NAME", "X", "Y1", "Y2"))
    args = parser.parse_args()
    if not args.hcut and not args.vcut:
        sys.exit("cut_tracks: give at least one cut")
    cuts = [("h", name, float(a), float(b), float(c)) for name, a, b, c in args.hcut]
    cuts += [("v", name, float(a), float(b), float(c)) for name, a, b, c in args.vcut]
    crossing = defaultdict(set)
    count = 0
    for net, layer, x1, y1, x2, y2 in wires(args.def_file):
        count += 1
        if net in ("VDD", "VSS"):
            continue
        for kind, name, at, lo, hi in cuts:
            if kind == "h":
                if x1 == x2 and min(y1, y2) < at * 1000 < max(y1, y2) and lo * 1000 <= x1 <= hi * 1000:
                    crossing[(name, layer)].add((net, x1))
            else:
                if y1 == y2 and min(x1, x2) < at * 1000 < max(x1, x2) and lo * 1000 <= y1 <= hi * 1000:
                    crossing[(name, layer)].add((net, y1))
    if count == 0:
        sys.exit("cut_tracks: no routed wires in %s" % args.def_file)
    for kind, name, at, lo, hi in cuts:
        layers = sorted(layer for cut, layer in crossing if cut == name)
        nets = set()
        parts = []
        for layer in layers:
            nets |= {net for net, _ in crossing[(name, layer)]}
            parts.append("%s %d" % (layer, len(crossing[(name, layer)])))
        print("%-14s %s=%.2f from %.2f to %.2f: %d nets; wires %s" % (
            name, "y" if kind == "h" else "x", at, lo, hi, len(nets), ", ".join(parts) or "none"))


if __name__ == "__main__":
    main()

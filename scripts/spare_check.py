#!/usr/bin/env python3
"""Erft-HDR spare cell check"""
import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_reader import Def, Lef

TARGET_SHARE = 2.0
SQUARE = 100.0
SMALL_SET = {"nand2": r"sg13g2_nand2_", "nor2": r"sg13g2_nor2_", "inv": r"sg13g2_inv_", "tie": r"sg13g2_tie"}
FLOP = re.compile(r"sg13g2_s?dfr")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv)_")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_")
LEAVES = {"clk": ("frame-control", "u_frame_ctrl."), "hclk": ("status-synchronizer", "u_regs.u_event_sync.")}


def kind(master):
    for name, pattern in SMALL_SET.items():
        if re.match(pattern, master):
            return name
    return "flop" if FLOP.match(master) else "group gate"


# Follow a clock net back through buffers, inverters and gates to its port
def clock_root(net, layout, lef, pins):
    gated = False
    for _ in range(64):
        connections = layout.nets.get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0], gated
        drivers = [inst for inst, pin in connections
                   if inst in layout.components and pin in lef.masters[layout.components[inst][0]]["outputs"]]
        if len(drivers) != 1:
            return None, gated
        master = layout.components[drivers[0]][0]
        if PASS_CELLS.match(master):
            net = pins.get((drivers[0], "A"))
        elif GATE_CELLS.match(master):
            gated = True
            net = pins.get((drivers[0], "CLK"))
        else:
            return None, gated
    return None, gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gate-groups", default="", help="units whose clock gates need a full group nearby, comma separated")
    parser.add_argument("--group-radius", type=float, default=100.0)
    parser.add_argument("--min-share", type=float, help="least spare share of the cell area, percent")
    args = parser.parse_args()

    print(f"spare_check: reading {args.def_file}")
    lef = Lef(args.lef)
    layout = Def(args.def_file, nets=True)
    pins = layout.pin_index()
    failures = 0

    # Share of the standard-cell area
    cells = spares = 0.0
    counts = Counter()
    for name, (master, *_) in layout.components.items():
        if lef.is_block(master) or "SPACER" in lef.masters[master]["class"]:
            continue
        cells += lef.area(master)
        if name.startswith("spare_"):
            spares += lef.area(master)
            counts[kind(master)] += 1
    if not spares:
        print("spare_check: no cells named spare_*")
        print("spare_check: FAIL")
        return 1
    print(f"spare_check: {sum(counts.values())} spare cells ({', '.join(f'{n} {k}' for k, n in sorted(counts.items()))})")
    share = 100 * spares / cells
    if args.min_share is None:
        print(f"spare_check: spare area {spares:,.0f} of {cells:,.0f} um2 = {share:.2f}% "
              f"(target {TARGET_SHARE:.0f}%, reported only)")
    else:
        print(f"spare_check: spare area {spares:,.0f} of {cells:,.0f} um2 = {share:.2f}% "
              f"(at least {args.min_share:g}%){'' if share >= args.min_share else ' FAIL under the share'}")
        failures += share < args.min_share

    # Small set in every 100 um square that holds logic
    logic = Counter()
    logic_area = Counter()
    found = defaultdict(set)
    for name, (master, x, y, _) in layout.components.items():
        if lef.is_block(master) or "SPACER" in lef.masters[master]["class"]:
            continue
        width, height = lef.masters[master]["size"]
        square = (int((x + width / 2) // SQUARE), int((y + height / 2) // SQUARE))
        if name.startswith("spare_"):
            found[square].add(kind(master))
        else:
            logic[square] += 1
            logic_area[square] += width * height
    bare = [square for square in sorted(logic) if not set(SMALL_SET) <= found[square]]
    print(f"spare_check: {len(logic)} squares of {SQUARE:.0f} um hold logic, {len(logic) - len(bare)} have a small set")
    for column, row in bare[:20]:
        print(f"spare_check:   square at ({column * SQUARE:.0f}, {row * SQUARE:.0f}) um: {logic[column, row]} logic cells "
              f"of {logic_area[column, row]:.0f} um2, "
              f"spares {', '.join(sorted(found[column, row])) or 'none'}")
    if len(bare) > 20:
        print(f"spare_check:   and {len(bare) - 20} more")
    if bare:
        print(f"spare_check: FAIL small set missing in {len(bare)} squares, "
              f"{sum(logic_area[square] for square in bare):,.0f} um2 of logic in them")
        failures += 1

    # Clock leaves of the spare flip-flops
    leaves = {}
    for domain, (label, prefix) in LEAVES.items():
        nets = {pins.get((name, "CLK")) for name, (master, *_) in layout.components.items()
                if name.startswith(prefix) and FLOP.match(master)}
        nets.discard(None)
        if not nets:
            print(f"spare_check: FAIL no flip-flops under {prefix}")
            failures += 1
        leaves[domain] = nets
    # B0's own flops must sit on leaves that always clock; other spare flops
    # stay on the nearest leaf of their region and are only listed
    by_net = defaultdict(list)
    for name, (master, *_) in sorted(layout.components.items()):
        if name.startswith("spare_b0_") and FLOP.match(master):
            by_net[pins.get((name, "CLK"))].append(name)
    others = sum(1 for name, (master, *_) in layout.components.items()
                 if name.startswith("spare_") and not name.startswith("spare_b0_") and FLOP.match(master))
    print(f"spare_check: {others} spare flops of the full groups on their regions' leaves")
    if not by_net:
        print("spare_check: FAIL no spare flip-flops for B0")
        failures += 1
    placed = Counter()
    for net, flops in sorted(by_net.items(), key=lambda item: str(item[0])):
        root, gated = clock_root(net, layout, lef, pins) if net else (None, False)
        label, _ = LEAVES.get(root, ("?", ""))
        good = root in LEAVES and net in leaves[root] and not gated
        print(f"spare_check: {len(flops):3d} B0 spare flops on net {net} from {root or 'no port'}, "
              f"{'gated' if gated else 'ungated'}, {'the ' + label + ' leaf' if good else 'NOT the ' + label + ' leaf'}")
        if good:
            placed[root] += len(flops)
        else:
            failures += 1
    for domain, needed in (("clk", 1), ("hclk", 2)):
        if placed[domain] < needed:
            print(f"spare_check: FAIL {placed[domain]} {domain} spare flops on the {LEAVES[domain][0]} leaf, B0 needs {needed}")
            failures += 1

    # Full groups beside the clock gates of the named units
    for unit in filter(None, args.gate_groups.split(",")):
        gate, flops = unit_gate(unit, layout, lef, pins)
        if gate is None:
            print(f"spare_check: FAIL no clock gate clocks flip-flops of {unit}")
            failures += 1
            continue
        near = group_kinds_near(layout, lef, gate, args.group_radius)
        missing = sorted(set(GROUP_KINDS) - set(near))
        farthest = max(near.values()) if near and not missing else None
        print(f"spare_check: {unit} clock gate {gate} ({flops} flip-flops): "
              + (f"full group within {farthest:.0f} um" if farthest is not None
                 else f"FAIL no {', '.join(missing)} within {args.group_radius:.0f} um"))
        failures += farthest is None

    print(f"spare_check: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


GROUP_KINDS = ("nand2", "nor2", "inv", "and2", "or2", "mux2", "xor2", "a21oi", "flop")


# Find the clock gate whose output reaches most flip-flops of a unit, through the tree's buffers
def unit_gate(unit, layout, lef, pins):
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
    best, best_count = None, 0
    for name, (master, *_) in layout.components.items():
        if not GATE_CELLS.match(master):
            continue
        count = 0
        seen = set()
        stack = [pins.get((name, "GCLK"))]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst not in layout.components or inst == name:
                    continue
                load_master = layout.components[inst][0]
                if PASS_CELLS.match(load_master) and pin == "A":
                    stack.extend(pins.get((inst, out)) for out in lef.masters[load_master]["outputs"])
                elif FLOP.match(load_master) and pin == "CLK" and inst.startswith(unit + "."):
                    count += 1
        if count > best_count:
            best, best_count = name, count
    return best, best_count


# Nearest spare of each kind around a cell, by centre distance
def group_kinds_near(layout, lef, cell, radius):
    def centre(name):
        master, x, y, _ = layout.components[name]
        width, height = lef.masters[master]["size"]
        return x + width / 2, y + height / 2
    cx, cy = centre(cell)
    nearest = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        x, y = centre(name)
        distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
        label = kind(master)
        if label == "group gate":
            label = re.sub(r"sg13g2_(\w+?)_\d+$", r"\1", master)
        if distance <= radius and distance < nearest.get(label, float("inf")):
            nearest[label] = distance
    return nearest


if __name__ == "__main__":
    sys.exit(main())

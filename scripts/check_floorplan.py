#!/usr/bin/env python3
"""Erft-HDR floorplan and scan check on a placed DEF."""
import argparse
import re
import sys
from collections import Counter, defaultdict

WIDE = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
NARROW = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
MACRO_GROUPS = [
    ("first-pass line buffers", WIDE, re.compile(r"u_first_pass.*u_line_buf_\d+.*u_sram"), 4),
    ("exposure-delay stores", WIDE, re.compile(r"u_expo_delay.*u_store_\d+.*u_sram"), 2),
    ("second-pass line buffers", NARROW, re.compile(r"u_second_pass.*u_line_buf_\d+.*u_sram"), 4),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MANUFACTURING_GRID = 0.005
CLOCK_CHAINS = {"clk": 14, "hclk": 2}
PIN_SIDES = [
    (re.compile(r"in_"), "west"),
    (re.compile(r"out_"), "east"),
    (re.compile(r"(ahb_|clk$|hclk$|rst_n$|hresetn$)"), "north"),
    (re.compile(r"(test_mode$|scan_en$|scan_in|scan_out)"), "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"      {text}")


def read_config(path):
    """Settings of a flow config; a braced value may span lines and comes back as its words"""
    values = {}
    with open(path) as handle:
        lines = iter(handle.readlines())
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\S.*)", line)
        if not match:
            continue
        name, value = match.group(1), match.group(2).split("#")[0].strip()
        if value.startswith("{"):
            text = value
            while text.count("{") > text.count("}"):
                text += " " + next(lines).split("#")[0].strip()
            values[name] = text[1:-1].strip()
        else:
            values[name] = value.split()[0]
    return values


def braced_words(text):
    """Words of a Tcl list, with braced items kept whole"""
    return [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    """Split a DEF into its header statements and its sections of statements."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match.group(1)] = [s.split() for s in re.split(r";\s*$", match.group(2), flags=re.M) if s.strip()]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "COMPONENTS" not in sections or "PINS" not in sections or "NETS" not in sections:
        raise ValueError(f"{path}: no UNITS, DIEAREA, COMPONENTS, PINS or NETS section")
    return int(units.group(1)), [int(v) for v in die.groups()], sections


def parse_components(statements):
    components = {}
    for words in statements:
        if words[0] != "-":
            raise ValueError(f"unparsed component statement: {' '.join(words[:6])}")
        name, master = unescape(words[1]), words[2]
        status = location = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        components[name] = {"master": master, "status": status, "location": location, "orient": orient}
    return components


def parse_pins(statements):
    pins = {}
    for words in statements:
        if words[0] != "-":
            raise ValueError(f"unparsed pin statement: {' '.join(words[:6])}")
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        pins[unescape(words[1])] = pin
    return pins


def parse_nets(statements):
    nets = {}
    layers = Counter()
    for words in statements:
        if words[0] != "-":
            raise ValueError(f"unparsed net statement: {' '.join(words[:6])}")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers[words[position + 1]] += 1
        nets[unescape(words[1])] = connections
    return nets, layers


class Netlist:
    def __init__(self, components, pins, nets, masters):
        self.components = components
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports[net].append(pin)
                    if pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                master = components[inst]["master"]
                direction = masters.get(master, {}).get("pins", {}).get(pin)
                if direction is None:
                    raise ValueError(f"no LEF direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def clock_source(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                net = self.pin_net.get((source, "CLK"))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
                net = self.pin_net.get((source, "A"))
            else:
                return None
        return None

    def reached(self, net):
        """Loads of a net, looking through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.master(inst).startswith("sg13g2_buf") and pin == "A":
                    output = self.pin_net.get((inst, "X"))
                    if output:
                        pending.append(output)
                else:
                    found.append((inst, pin))
        return found


def trace_chain(netlist, index):
    """Follow scan_in[index] through SCD and Q pins to a scan_out port."""
    net = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
    start = [n for n, ports in netlist.ports.items() if f"scan_in[{index}]" in ports]
    if not start:
        return None, f"scan_in[{index}] has no net"
    net = start[0]
    flops = []
    seen = set()
    for _ in range(100000):
        loads = netlist.reached(net)
        scan_loads = [inst for inst, pin in loads if pin == "SCD"]
        ports = [pin for inst, pin in loads if inst == "PIN" and pin.startswith("scan_out")]
        if ports:
            if scan_loads:
                return flops, f"net {net} feeds both {ports[0]} and a scan input"
            if ports != [f"scan_out[{index}]"]:
                return flops, f"chain ends on {ports}"
            return flops, None
        if len(scan_loads) != 1:
            return flops, f"net {net} feeds {len(scan_loads)} scan inputs"
        flop = scan_loads[0]
        if flop in seen:
            return flops, f"loop at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = netlist.pin_net.get((flop, "Q"))
        if net is None:
            return flops, f"{flop} has no Q net"
    return flops, "chain does not end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: fill counts in no utilization, and the scan shift check traces the chains")
    args = parser.parse_args()

    report = Report()
    config = read_config(args.config)
    masters = read_lefs(args.lef)
    units, die, sections = def_sections(args.def_file)
    components = parse_components(sections["COMPONENTS"])
    pins = parse_pins(sections["PINS"])
    nets, route_layers = parse_nets(sections["NETS"])
    netlist = Netlist(components, pins, nets, masters)
    print(f"check_floorplan: {args.def_file}, {len(components)} components, {len(pins)} pins, {len(nets)} nets")

    def um(value):
        return value / units

    # Outline against the settings
    core_width = float(config["core_width"])
    core_height = float(config["core_height"])
    margin_x = float(config["margin_x"])
    margin_y = float(config["margin_y"])
    halo = float(config["macro_halo"])
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die_um = [um(v) for v in die]
    expected_die = [0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y]
    report.result(all(abs(a - b) < 0.001 for a, b in zip(die_um, expected_die)), "outline",
                  f"die {die_um[2]:.2f} x {die_um[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um"
                  f" (aspect {core_width / core_height:.2f})")

    # Utilization
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        report.result(False, "masters", f"no LEF for {', '.join(unknown[:5])}")
    cell_area = macro_area = 0.0
    unplaced = 0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
        if component["status"] is None:
            unplaced += 1
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    limit = float(config["max_place_util"])
    if args.routed:
        report.note(f"utilization not judged on a routed layout, whose fill counts ({utilization:.1f}%)")
    else:
        report.result(utilization <= limit, "utilization",
                      f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2; "
                      f"target {config['target_util']}%, limit {limit:.0f}%)")
    report.result(unplaced == 0, "placement", f"{unplaced} components unplaced")

    # Macros: count, core, grid, orientation
    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    boxes = {}
    for label, master, pattern, count in MACRO_GROUPS:
        found = [n for n, c in macros.items() if c["master"] == master and pattern.search(n)]
        report.result(len(found) == count, "macro count", f"{len(found)} {label} ({master}), {count} expected")
    report.result(len(macros) == 10, "macro count", f"{len(macros)} macros in all, 10 expected")
    grid = round(MANUFACTURING_GRID * units)
    for name, macro in sorted(macros.items()):
        width, height = masters[macro["master"]]["size"]
        if macro["location"] is None:
            report.result(False, "macro place", f"{name} is not placed")
            continue
        x, y = macro["location"]
        box = (um(x), um(y), um(x) + width, um(y) + height)
        boxes[name] = box
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.result(inside, "macro in core", f"{name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        report.result(x % grid == 0 and y % grid == 0, "macro on grid", f"{name} on the {MANUFACTURING_GRID} um grid")
        report.result(macro["orient"] in ("N", "FS"), "macro orientation", f"{name} {macro['orient']}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.result(False, "macro overlap", f"{first} overlaps {second}")

    # Macro places and orientations from the settings, where a revision gives them
    places = None
    if "macro_places" in config:
        words = braced_words(config["macro_places"])
        places = {words[i]: (float(words[i + 1]), float(words[i + 2]), words[i + 3]) for i in range(0, len(words), 4)}
        keys = {"first": r"u_first_pass.*u_line_buf_(\d+)", "second": r"u_second_pass.*u_line_buf_(\d+)",
                "expo": r"u_expo_delay.*u_store_(\d+)"}
        report.result(len(places) == 10, "macro places", f"{len(places)} macros placed by the settings, 10 expected")
        for name, box in sorted(boxes.items()):
            key = None
            for prefix, pattern in keys.items():
                found = re.search(pattern, name)
                if found:
                    key = f"{prefix}_{found.group(1)}"
            if key not in places:
                report.result(False, "macro place", f"{name} has no entry in macro_places")
                continue
            x, y, orient = places[key]
            wanted = {"R0": "N", "MX": "FS"}.get(orient, orient)
            ok = (abs(box[0] - core[0] - x) < 0.005 and abs(box[1] - core[1] - y) < 0.005
                  and macros[name]["orient"] == wanted)
            report.result(ok, "macro place", f"{name} ({key}) at ({box[0] - core[0]:.3f}, {box[1] - core[1]:.3f}) "
                          f"{macros[name]['orient']} in the core, ({x:.3f}, {y:.3f}) {wanted} set")

    # Pins face a channel: the strip of two halos along the pin edge holds no macro
    for name, box in sorted(boxes.items()):
        orient = macros[name]["orient"]
        if orient == "N":
            strip = (box[0], box[1] - 2 * halo, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + 2 * halo)
        blocked = [other for other, b in boxes.items() if other != name
                   and b[0] < strip[2] and strip[0] < b[2] and b[1] < strip[3] and strip[1] < b[3]]
        inside = strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
        report.result(inside and not blocked, "pin edge clear",
                      f"{name}: {2 * halo:g} um beside its pin edge "
                      + ("leave the core" if not inside else f"hold {len(blocked)} macros"))

    # Pins face the channels: north row down, south row up, middle row by pass
    mid_y = (core[1] + core[3]) / 2
    for name, box in sorted(boxes.items()):
        if places is not None:
            break
        centre = (box[1] + box[3]) / 2
        orient = macros[name]["orient"]
        if centre > core[3] - (box[3] - box[1]):
            row, wanted = "north", "N"
        elif centre < core[1] + (box[3] - box[1]):
            row, wanted = "south", "FS"
        else:
            row, wanted = "middle", "FS" if "u_first_pass" in name else "N"
        report.result(orient == wanted, "macro pins face a channel", f"{name} in the {row} row is {orient}, {wanted} wanted")

    # Halos free of standard cells
    report.result(halo >= 20, "halo setting", f"macro_halo {halo:g} um, at least 20 um")
    for name, box in sorted(boxes.items()):
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = []
        for cell, component in components.items():
            master = masters.get(component["master"])
            if master is None or master["class"] == "BLOCK" or component["location"] is None:
                continue
            x, y = um(component["location"][0]), um(component["location"][1])
            w, h = master["size"]
            if x < keep_out[2] and keep_out[0] < x + w and y < keep_out[3] and keep_out[1] < y + h:
                intruders.append(cell)
        report.result(not intruders, "halo", f"{name}: {len(intruders)} cells within {halo:g} um"
                      + (f", such as {intruders[0]}" if intruders else ""))

    # Macro rows fit the core width, where the macros stand in rows across the die
    if places is None:
        rows = defaultdict(list)
        for name, box in boxes.items():
            rows[round(box[1], 3)].append(box)
        report.result(len(rows) == 3, "macro rows", f"{len(rows)} rows of macros, 3 expected")
        for y, row in sorted(rows.items()):
            east = max(b[2] for b in row)
            flush = abs(east - core[2]) < 0.01
            need = east - core[0] + (0 if flush else halo)
            report.result(need <= core_width + 1e-6, "row width",
                          f"row at y {y:.2f}: {len(row)} macros need {need:.2f} of {core_width:.2f} um")
        pair_gaps = (float(config.get("first_pair_gap", config["pair_gap"]))
                     + float(config.get("second_pair_gap", config["pair_gap"])))
        east_gap = float(config.get("middle_east_gap", halo))
        middle = (float(config["middle_west_gap"]) + 2 * masters[WIDE]["size"][0] + 2 * masters[NARROW]["size"][0]
                  + pair_gaps + float(config["middle_centre_gap"]) + east_gap)
        report.result(middle <= core_width + 0.01, "middle row plan",
                      f"west gap, four macros, gaps and east gap need {middle:.2f} of {core_width:.2f} um")

    # Pin sides and layers; a revision may give each group of ports its edge and span
    pin_sides = PIN_SIDES
    spans = []
    if "pin_regions" in config:
        words = braced_words(config["pin_regions"])
        edge = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
        pin_sides = []
        for i in range(0, len(words), 4):
            side, low, high = edge[words[i]], float(words[i + 1]), float(words[i + 2])
            for glob in words[i + 3].split():
                pattern = re.compile(re.escape(glob).replace("\\*", ".*") + "$")
                pin_sides.append((pattern, side))
                spans.append((pattern, side, low, high))
    misplaced = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = um(pin["location"][0]), um(pin["location"][1])
        distances = {"west": x - die_um[0], "east": die_um[2] - x, "south": y - die_um[1], "north": die_um[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((s for p, s in pin_sides if p.match(name)), None)
        if wanted is None:
            misplaced.append(f"{name} has no side rule")
        elif side != wanted:
            misplaced.append(f"{name} on the {side} edge, {wanted} wanted")
        span = next(((low, high) for p, s, low, high in spans if p.match(name)), None)
        along = x if side in ("north", "south") else y
        if span and not span[0] - 1e-6 <= along <= span[1] + 1e-6:
            misplaced.append(f"{name} at {along:.2f} um along the {side} edge, outside {span[0]:g} to {span[1]:g}")
        bad_layers = [layer for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
        if bad_layers or not pin["layers"]:
            misplaced.append(f"{name} on layer {pin['layers']}")
    signal_pins = sum(1 for p in pins.values() if p["use"] not in ("POWER", "GROUND"))
    report.result(not misplaced, "pin sides", f"{signal_pins} signal pins, {len(misplaced)} misplaced")
    for line in misplaced[:10]:
        report.note(line)

    # Routing layers
    top = config.get("max_route_layer")
    bottom = config.get("min_route_layer")
    report.result(bottom == "Metal1" and top == "Metal5", "routing layers",
                  f"signals on {bottom} to {top}, Metal1 to Metal5 wanted")
    wrong = [layer for layer in route_layers if layer not in SIGNAL_LAYERS and not layer.startswith("Via")]
    report.result(not wrong, "routed layers", f"{sum(route_layers.values())} wire segments, off-limit layers {wrong or 'none'}")

    # Scan flops and chains
    if args.routed:
        print(f"check_floorplan: {report.failures} failed")
        return 1 if report.failures else 0
    plain = [n for n, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    scan_flops = {n for n, c in components.items() if re.match(r"sg13g2_sdf", c["master"])}
    report.result(not plain, "scan flops", f"{len(scan_flops)} scan flip-flops, {len(plain)} plain ones"
                  + (f", such as {plain[0]}" if plain else ""))
    chains = {}
    chained = set()
    for index in range(sum(CLOCK_CHAINS.values())):
        flops, problem = trace_chain(netlist, index)
        if flops is None or problem:
            report.result(False, "chain", f"chain {index}: {problem}")
            continue
        domains = Counter(netlist.clock_source(f) for f in flops)
        chains[index] = (flops, domains)
        chained.update(flops)
    report.result(not (scan_flops - chained), "chain cover",
                  f"{len(chained)} of {len(scan_flops)} scan flip-flops on a chain")
    first = 0
    for clock, count in CLOCK_CHAINS.items():
        members = range(first, first + count)
        first += count
        lengths = {}
        for index in members:
            if index not in chains:
                continue
            flops, domains = chains[index]
            lengths[index] = len(flops)
            report.result(set(domains) == {clock}, "chain clock",
                          f"chain {index}: {dict(domains)}, only {clock} wanted")
            tail = flops[-1] if flops else ""
            report.result(bool(flops) and "meta_q" not in tail, "chain end",
                          f"chain {index} ends at {tail or 'nothing'}")
        if lengths:
            mean = sum(lengths.values()) / len(lengths)
            spread = max(abs(v - mean) / mean for v in lengths.values()) if mean else 1
            report.result(len(lengths) == count and spread <= 0.10, "chain lengths",
                          f"{clock}: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} "
                          f"flops, mean {mean:.1f}, largest offset {100 * spread:.1f}% (10% allowed)")
        else:
            report.result(False, "chain lengths", f"{clock}: no chain traced")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        sys.exit(2)

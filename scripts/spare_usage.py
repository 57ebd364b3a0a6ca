#!/usr/bin/env python3
"""Erft-HDR spare usage of the B0 changes"""
import argparse
import os
import re
import sys
import time
from collections import defaultdict

from layout_reader import Lef

GATE_LIMIT = 30
LISTED_FAULTS = 20
CHANGES = ["1=b0_hblank_", "2=b0_sticky_"]
STDCELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
TIE = re.compile(r"sg13g2_tie(lo|hi)")
PLACEMENT = {"PLACED", "FIXED", "COVER", "FIRM"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}


class ParseError(Exception):
    pass


def progress(text):
    print(f"spare_usage: {text}", flush=True)


class Layout:
    """Components, spare pins and change nets of one DEF, read as a stream"""

    def __init__(self, path, prefixes):
        self.path = path
        self.prefixes = prefixes
        self.units = None
        self.components = {}
        self.spare_pins = defaultdict(dict)
        self.change_nets = defaultdict(set)
        self.other_pins = defaultdict(int)
        self.net_count = 0
        self.declared = {}
        self._read()

    def _read(self):
        section = None
        statement = []
        in_wiring = False
        finished = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if section is None:
                        if words[0] == "UNITS":
                            self.units = int(words[3])
                        elif words[0] in ("COMPONENTS", "NETS"):
                            section = words[0]
                            self.declared[section] = int(words[1])
                        elif words[0] in SKIPPED_SECTIONS:
                            section = words[0]
                        elif words[:2] == ["END", "DESIGN"]:
                            finished = True
                        continue
                    if words[:2] == ["END", section]:
                        if statement:
                            raise ParseError(f"statement open at END {section}")
                        section = None
                        continue
                    if section in SKIPPED_SECTIONS:
                        continue

                    # Keep the connections of a net and skip its wiring
                    if section == "NETS" and in_wiring:
                        if ";" in words:
                            in_wiring = False
                            self._net(statement)
                            statement = []
                        continue
                    for index, word in enumerate(words):
                        if word == ";":
                            self._statement(section, statement)
                            statement = []
                        elif section == "NETS" and word == "+" and statement:
                            in_wiring = ";" not in words[index:]
                            if not in_wiring:
                                self._net(statement)
                                statement = []
                            break
                        else:
                            statement.append(word)
                except (ParseError, ValueError, IndexError) as error:
                    raise ParseError(f"{self.path}:{number}: {error}: {line.strip()[:100]}") from None

        # Sections and counts must be whole
        if not finished:
            raise ParseError(f"{self.path}: no END DESIGN, the file is cut off")
        if self.units is None:
            raise ParseError(f"{self.path}: no UNITS DISTANCE MICRONS")
        for name, found in (("COMPONENTS", len(self.components)), ("NETS", self.net_count)):
            if name not in self.declared:
                raise ParseError(f"{self.path}: no {name} section")
            if found != self.declared[name]:
                raise ParseError(f"{self.path}: {name} declares {self.declared[name]}, {found} read")

    def _statement(self, section, words):
        if section == "COMPONENTS":
            self._component(words)
        else:
            self._net(words)

    def _component(self, words):
        if len(words) < 3 or words[0] != "-":
            raise ParseError("component without '- name master'")
        name, master = words[1], words[2]
        if name in self.components:
            raise ParseError(f"component {name} given twice")
        place = next((index for index, word in enumerate(words) if word in PLACEMENT), None)
        if place is not None:
            if words[place + 1] != "(" or words[place + 4] != ")":
                raise ParseError("placement without '( x y )'")
            location = (int(words[place + 2]), int(words[place + 3]), words[place + 5])
        elif "UNPLACED" in words:
            location = None
        else:
            raise ParseError(f"component {name} has no placement")
        self.components[name] = (master, location)

    def _net(self, words):
        if len(words) < 2 or words[0] != "-":
            raise ParseError("net without '- name'")
        name = words[1]
        if (len(words) - 2) % 4:
            raise ParseError(f"net {name} has an unparsed connection")
        prefix = next((prefix for prefix in self.prefixes if name.startswith(prefix)), None)
        if prefix:
            self.change_nets[prefix].add(name)
        for index in range(2, len(words), 4):
            opening, instance, pin, closing = words[index:index + 4]
            if opening != "(" or closing != ")":
                raise ParseError(f"net {name} has an unparsed connection")
            if instance.startswith("spare_"):
                self.spare_pins[instance][pin] = name
            elif prefix and instance != "PIN":
                self.other_pins[prefix] += 1
        self.net_count += 1

    def microns(self, location):
        if location is None:
            return "unplaced"
        x, y, orient = location
        return f"({x / self.units:.2f}, {y / self.units:.2f}) {orient}"


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def kind(master):
    return "flop" if FLOP.match(master) else "gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0")
    parser.add_argument("b0")
    parser.add_argument("--report", required=True)
    parser.add_argument("--change", action="append", metavar="NAME=PREFIX",
                        help=f"net prefix of each change (default {' '.join(CHANGES)})")
    parser.add_argument("--lef", action="append",
                        help="cell LEF for the output pins (default: the kit's standard-cell LEF)")
    args = parser.parse_args()
    start = time.time()
    changes = dict(entry.split("=", 1) for entry in args.change or CHANGES if "=" in entry)
    if len(changes) != len(args.change or CHANGES) or not all(changes.values()):
        parser.error("--change takes NAME=PREFIX")
    prefixes = {prefix: name for name, prefix in changes.items()}
    lines = [f"Erft-HDR spare usage, gate limit {GATE_LIMIT} per change",
             f"A0: {os.path.abspath(args.a0)}",
             f"B0: {os.path.abspath(args.b0)}", ""]
    failures = []

    def finish():
        verdict = "PASS" if not failures else f"FAIL: {counted(len(failures), 'fault')}"
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + [f"FAIL: {text}" for text in failures] + ["", verdict]) + "\n")
        for text in failures[:LISTED_FAULTS]:
            progress(f"FAIL: {text}")
        if len(failures) > LISTED_FAULTS:
            progress(f"{len(failures) - LISTED_FAULTS} more faults in the report")
        progress(f"report in {args.report} ({time.time() - start:.1f} s)")
        progress(verdict)
        return 1 if failures else 0

    # Read both layouts and the output pins of the cells
    layouts = []
    try:
        lef_paths = args.lef or [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), STDCELL_LEF)]
        lef = Lef(lef_paths)
        for label, path in (("A0", args.a0), ("B0", args.b0)):
            step = time.time()
            progress(f"reading {label} {path}")
            layout = Layout(path, prefixes)
            progress(f"{label}: {len(layout.components)} components, {layout.net_count} nets, "
                     f"{len(layout.spare_pins)} spares connected ({time.time() - step:.1f} s)")
            layouts.append(layout)
    except (OSError, ParseError) as error:
        failures.append(f"cannot read: {error}")
        return finish()
    a0, b0 = layouts

    # Instances must match, B0 is a metal-only respin
    spares = sorted(name for name in a0.components if name.startswith("spare_"))
    missing = sorted(set(a0.components) - set(b0.components))
    added = sorted(set(b0.components) - set(a0.components))
    changed = sorted(name for name in set(a0.components) & set(b0.components) if a0.components[name] != b0.components[name])
    progress(f"{len(spares)} spares in A0, instances added {len(added)}, missing {len(missing)}, "
             f"moved or resized {len(changed)}")
    for names, what in ((missing, "missing in B0"), (added, "added in B0")):
        for name in names:
            failures.append(f"{'spare' if name.startswith('spare_') else 'instance'} {name} {what}")
    for name in changed:
        (master_a, place_a), (master_b, place_b) = a0.components[name], b0.components[name]
        text = f"{master_a} -> {master_b}" if master_a != master_b else f"{a0.microns(place_a)} -> {b0.microns(place_b)}"
        what = "resized" if master_a != master_b else "moved"
        failures.append(f"{'spare' if name.startswith('spare_') else 'instance'} {name} {what} ({text})")
    for prefix, nets in a0.change_nets.items():
        failures.append(f"A0 already has {len(nets)} nets named {prefix}*, so they cannot mark change {prefixes[prefix]}")

    # Spare ties of A0
    tie_nets = {net for name in spares if TIE.match(a0.components[name][0]) for net in a0.spare_pins[name].values()}

    # A spare is used once a change net reaches it or its tie is broken
    used = defaultdict(list)
    for name in spares:
        if name not in b0.components:
            continue
        master = b0.components[name][0]
        if master not in lef.masters:
            failures.append(f"spare {name}: no LEF for {master}")
            continue
        before, after = a0.spare_pins.get(name, {}), b0.spare_pins.get(name, {})
        reasons = [f"{pin} on {net}" for pin, net in sorted(after.items()) if net.startswith(tuple(prefixes))]
        reasons += [f"{pin} untied" for pin, net in sorted(before.items()) if net in tie_nets and after.get(pin) != net]
        reasons += [f"{pin} newly on {net}" for pin, net in sorted(after.items()) if pin not in before]
        if not reasons:
            continue

        # Attribute by the nets it drives, else by any of its nets
        outputs = {prefix for pin, net in after.items() if pin in lef.masters[master]["outputs"]
                   for prefix in prefixes if net.startswith(prefix)}
        touching = {prefix for net in after.values() for prefix in prefixes if net.startswith(prefix)}
        owners = outputs or touching
        connections = " ".join(f"{pin}={net}" for pin, net in sorted(after.items()))
        if len(owners) != 1:
            failures.append(f"spare {name} is used ({', '.join(reasons)}) but belongs to "
                            f"{'no change' if not owners else 'changes ' + ', '.join(sorted(prefixes[p] for p in owners))}: {connections}")
            continue
        used[owners.pop()].append((name, master, b0.microns(b0.components[name][1]), connections))

    # Usage per change
    for name, prefix in changes.items():
        entries = used.get(prefix, [])
        gates = sum(1 for entry in entries if kind(entry[1]) == "gate")
        flops = len(entries) - gates
        lines.append(f"change {name} ({prefix}*): {counted(gates, 'gate')}, {counted(flops, 'flop')}, "
                     f"{counted(len(b0.change_nets.get(prefix, ())), 'net')} reaching "
                     f"{counted(b0.other_pins.get(prefix, 0), 'pin')} of other instances")
        progress(lines[-1])
        if entries:
            lines.append(f"  {'instance':28s} {'cell':20s} {'kind':5s} {'location um':26s} connections")
        else:
            lines.append("  no spare used")
        for instance, master, location, connections in sorted(entries):
            lines.append(f"  {instance:28s} {master:20s} {kind(master):5s} {location:26s} {connections}")
        lines.append("")
        if gates > GATE_LIMIT:
            failures.append(f"change {name} uses {gates} gates (limit {GATE_LIMIT})")
    return finish()


if __name__ == "__main__":
    sys.exit(main())

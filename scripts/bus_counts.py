#!/usr/bin/env python3
"""Register-to-register bus widths between groups of a netlist.

Reads a DEF with nets (the floorplan's, before any buffer is added) and the
LEFs, puts every flip-flop and macro into the first group whose pattern
matches its instance name, and traces each flip-flop or macro output through
the combinational cells to the flip-flops and macros that it reaches. A bus
from group A to group B counts the distinct output nets of A that reach B
(its width as it leaves A) and the distinct input nets of B that A reaches
(its width as it arrives). Ports count as groups of their own ('port:in' and
'port:out'). Supply and tie nets are left out.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from layout_reader import Lef, unescape  # noqa: E402

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_slgcp|sg13g2_lgcp|RM_IHP)")
TIE = re.compile(r"^sg13g2_tie")


def read_def(path):
    text = open(path).read()
    comps = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            comps[unescape(words[1])] = words[2]
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not comps or not nets:
        raise ValueError(f"{path}: no components or nets")
    return comps, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", action="append", required=True, metavar="NAME=REGEX",
                        help="first match wins; a flop or macro matching none is 'other'")
    parser.add_argument("--min", type=int, default=1, help="smallest bus to print")
    args = parser.parse_args()

    lef = Lef(args.lef)
    comps, nets = read_def(args.def_file)
    groups = []
    for item in args.group:
        name, _, pattern = item.partition("=")
        groups.append((name, re.compile(pattern)))

    def group_of(inst):
        for name, pattern in groups:
            if pattern.search(inst):
                return name
        return "other"

    driver = {}
    loads = defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                if re.match(r"(in_|ahb_h(sel|addr|trans|write|size|ready$|wdata)|rst_n|hresetn|test_mode|scan_en|scan_in)", pin):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = comps.get(inst)
            if master is None or master not in lef.masters:
                raise ValueError(f"no master for {inst}")
            if pin in lef.masters[master]["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    out_net = defaultdict(list)
    for net, (inst, pin) in driver.items():
        out_net[inst].append(net)

    def is_state(inst):
        return inst == "PIN" or bool(SEQUENTIAL.match(comps[inst]))

    # Endpoints reached from each net through combinational cells
    reach_cache = {}

    def reached(net):
        if net in reach_cache:
            return reach_cache[net]
        found = set()
        stack, seen = [net], {net}
        while stack:
            current = stack.pop()
            for inst, pin in loads.get(current, []):
                if inst != "PIN" and pin in ("CLK", "GATE"):
                    continue
                if is_state(inst):
                    found.add((inst, pin, current))
                else:
                    for nxt in out_net.get(inst, []):
                        if nxt not in seen:
                            seen.add(nxt)
                            stack.append(nxt)
        reach_cache[net] = found
        return found

    leaving = defaultdict(set)
    arriving = defaultdict(set)
    for net, (inst, pin) in driver.items():
        if inst != "PIN" and not is_state(inst):
            continue
        if inst != "PIN" and TIE.match(comps[inst]):
            continue
        if net in ("VDD", "VSS") or pin in ("GCLK",):
            continue
        source = "port:in" if inst == "PIN" else group_of(inst)
        for sink_inst, sink_pin, last_net in reached(net):
            if sink_pin in ("SCD", "SCE", "RESET_B", "SET_B", "SE"):
                continue
            sink = "port:out" if sink_inst == "PIN" else group_of(sink_inst)
            if sink == source:
                continue
            leaving[(source, sink)].add(net)
            arriving[(source, sink)].add((sink_inst, sink_pin))
    print(f"bus_counts: {args.def_file}, {len(comps)} components, {len(nets)} nets")
    print(f"{'from':<16} {'to':<16} {'leaving':>8} {'arriving':>9}")
    for (source, sink) in sorted(leaving, key=lambda k: (-len(leaving[k]), k)):
        if len(leaving[(source, sink)]) >= args.min:
            print(f"{source:<16} {sink:<16} {len(leaving[(source, sink)]):>8} {len(arriving[(source, sink)]):>9}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"bus_counts: cannot run: {error!r}")
        sys.exit(2)

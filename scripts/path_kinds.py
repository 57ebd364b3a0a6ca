#!/usr/bin/env python3
# Failing timing endpoints by kind

import argparse
import re
import sys
from collections import defaultdict

CLOCK_GATE = re.compile(r"u_gate_\w+\.u_icg/GATE$|u_icg/GATE$")


def unit_of(name):
    return name.split(".")[0].split("/")[0]


def kind_of(end, start, clock_domains):
    if "/A_DOUT" in start:
        return "SRAM read capture"
    if "u_sram/A_" in end:
        return "SRAM inputs"
    if "/" not in start or "/" not in end:
        return "ports"
    if CLOCK_GATE.search(end):
        return "clock-gate enables"
    if clock_domains and clock_domains[0] != clock_domains[1]:
        return "crossings"
    if "u_divider" in start or "u_divider" in end:
        return "divider"
    if ".u_sum_" in end:
        return "running sums"
    register = re.sub(r"[\[$].*", "", end.split(".", 1)[-1])
    return f"other: {unit_of(end)}.{register}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="sign-off's timing facts (sta.tsv) of one mode and corner")
    parser.add_argument("--check", choices=["max", "min"], default="max")
    args = parser.parse_args()

    print(f"path_kinds: reading {args.tsv}")
    groups = defaultdict(list)
    rows = 0
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"path_kinds: short slack row: {line.strip()}")
            rows += 1
            check, role, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if check != args.check or slack >= 0:
                continue
            kind = kind_of(end, start, None)
            if kind == "SRAM read capture":
                macro = re.search(r"(u_\w+?_\d)\.u_sram", start)
                kind += f": {unit_of(start)}.{macro.group(1) if macro else '?'}"
            groups[(role, kind)].append(slack)
    if rows == 0:
        sys.exit("path_kinds: no slack rows found")

    total = sum(len(v) for v in groups.values())
    print(f"path_kinds: {rows} endpoints read, {total} failing ({args.check})")
    print(f"{'check':14s} {'kind':58s} {'ends':>5s} {'worst':>8s}")
    for (role, kind), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{role:14s} {kind:58s} {len(slacks):5d} {min(slacks):8.3f}")


if __name__ == "__main__":
    main()

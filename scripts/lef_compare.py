#!/usr/bin/env python3
"""Compare the outline, pins and obstructions of two abstract views (LEF)

Two abstracts of one block agree for a chip when the block's size and
origin, each pin's direction, use and port shapes, and the obstructions are
equal. Antenna figures may differ, since they follow the wiring inside the
block. Exits 1 on any difference, and on a file without a macro, size or
pins.
"""
import argparse
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"lef_compare: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"lef_compare: no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        head = tuple(re.findall(r"^\s*((?:DIRECTION|USE|SHAPE) \S+) ;", pin.group(2), re.M))
        ports = tuple(" ".join(port.split()) for port in re.findall(r"PORT\n(.*?)END", pin.group(2), re.S))
        if not ports:
            sys.exit(f"lef_compare: pin {pin.group(1)} of {path} has no port")
        pins[pin.group(1)] = (head, ports)
    if not pins:
        sys.exit(f"lef_compare: no pins in {path}")
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    return {
        "outline": (size.groups(), origin.groups() if origin else ("0", "0")),
        "pins": pins,
        "obstructions": " ".join(obs.group(1).split()) if obs else "",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    ref, new = read(args.reference), read(args.candidate)
    failures = []
    if ref["outline"] != new["outline"]:
        failures.append(f"outline {ref['outline']} against {new['outline']}")
    for name in sorted(set(ref["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            failures.append(f"pin {name} missing")
        elif name not in ref["pins"]:
            failures.append(f"pin {name} added")
        elif ref["pins"][name] != new["pins"][name]:
            failures.append(f"pin {name} differs in direction, use or shapes")
    if ref["obstructions"] != new["obstructions"]:
        failures.append("obstructions differ")
    size, origin = new["outline"]
    print(f"lef_compare: {args.candidate} against {args.reference}: size {size[0]} x {size[1]} um, "
          f"{len(new['pins'])} pins, {len(failures)} differences")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

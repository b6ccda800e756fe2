#!/usr/bin/env python3
"""Compares the macros of two DEF files: the same instances, masters, places, orientations and placement status."""
import argparse
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, masters):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path}: no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(section.group(1)):
        if master not in masters:
            continue
        place = PLACE.search(rest)
        if not place:
            raise SystemExit(f"FAIL {path}: macro {name} has no place")
        found[name] = (master,) + place.groups()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--design", default="design.json", help="design file whose macros list names the masters")
    args = parser.parse_args()
    with open(args.design) as handle:
        masters = set(json.load(handle)["macros"])

    start = macros(args.start, masters)
    final = macros(args.final, masters)
    if not start:
        raise SystemExit(f"FAIL {args.start}: no macro of {sorted(masters)}")

    # COMPARE
    differences = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            differences.append(f"FAIL {name}: removed")
        elif name not in start:
            differences.append(f"FAIL {name}: added")
        elif start[name] != final[name]:
            differences.append(f"FAIL {name}: {' '.join(start[name])} -> {' '.join(final[name])}")
    for line in differences:
        print(line)
    if differences:
        sys.exit(1)
    print(f"macro_places: {len(start)} macros keep their masters, places, orientations and status")


if __name__ == "__main__":
    main()

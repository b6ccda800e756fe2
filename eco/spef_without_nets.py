#!/usr/bin/env python3
"""Writes a copy of a SPEF file without the parasitics of the nets named in a list.

The B0 ECO reads A0's extracted parasitics for every net that it leaves as it was and placement estimates for the
nets that it changes. A net whose pins changed must not keep its A0 network, so its *D_NET section is left out of
the copy. Names compare without the SPEF's escape characters. The script stops on a file that it cannot parse: no
name map, a *D_NET without its *END, or a net index missing from the name map.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--missing", help="file for the named nets that have no *D_NET, one a line")
    args = parser.parse_args()

    with open(args.nets) as stream:
        requested = [line.strip() for line in stream if line.strip()]
    drop = {plain(name) for name in requested}
    found = set()

    names = {}
    in_map = False
    seen_map = False
    kept = 0
    dropped = 0
    skipping = False
    open_net = None
    with open(args.spef) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if stripped == "*NAME_MAP":
                in_map = True
                seen_map = True
                out.write(line)
                continue
            if in_map:
                if stripped.startswith("*") and " " in stripped and not stripped.startswith("*D_NET") \
                        and stripped[1:2].isdigit():
                    index, name = stripped.split(None, 1)
                    names[index] = plain(name)
                    out.write(line)
                    continue
                if stripped == "":
                    out.write(line)
                    continue
                in_map = False
            if stripped.startswith("*D_NET"):
                if open_net is not None:
                    sys.exit(f"spef_without_nets: line {number}: *D_NET inside the net {open_net}")
                fields = stripped.split()
                if len(fields) < 3:
                    sys.exit(f"spef_without_nets: line {number}: cannot parse {stripped}")
                reference = fields[1]
                if reference.startswith("*"):
                    if reference not in names:
                        sys.exit(f"spef_without_nets: line {number}: {reference} is not in the name map")
                    name = names[reference]
                else:
                    name = plain(reference)
                open_net = name
                skipping = name in drop
                if skipping:
                    found.add(name)
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if stripped == "*END":
                if open_net is None:
                    sys.exit(f"spef_without_nets: line {number}: *END outside a net")
                open_net = None
                skipping = False
    if not seen_map:
        sys.exit("spef_without_nets: the file has no *NAME_MAP")
    if open_net is not None:
        sys.exit(f"spef_without_nets: the net {open_net} has no *END")
    if kept + dropped == 0:
        sys.exit("spef_without_nets: the file holds no *D_NET")
    missing = [name for name in requested if plain(name) not in found]
    if args.missing:
        with open(args.missing, "w") as stream:
            stream.write("".join(name + "\n" for name in missing))
    print(f"spef_without_nets: {kept} nets kept, {dropped} left out of {len(drop)} named, {len(missing)} named without parasitics")


if __name__ == "__main__":
    main()

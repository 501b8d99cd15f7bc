#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
SCAN_DATA = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain_name(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with one scan chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # CHAIN MEMBERS
    members = []
    for line in Path(args.chains).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == str(args.chain):
            members.append(plain_name(fields[2]))
    if len(members) < 4:
        sys.exit(f"chain {args.chain} has {len(members)} flops, too few to break")

    # A swap of the scan inputs of two flops leaves a loop between them and a chain shorter by
    # their distance. A cut ties one scan input low.
    first = members[len(members) // 3]
    second = members[2 * len(members) // 3]
    targets = {first, second} if args.mode == "swap" else {first}

    text = Path(args.netlist).read_text()
    found = {}
    for match in INSTANCE.finditer(text):
        name = plain_name(match.group(2))
        if name in targets:
            pins = match.group(3)
            scan_data = SCAN_DATA.search(pins)
            if not scan_data:
                sys.exit(f"{name} has no SCD connection")
            begin = match.start(3) + scan_data.start(1)
            end = match.start(3) + scan_data.end(1)
            found[name] = (begin, end, text[begin:end])
    if set(found) != targets:
        sys.exit(f"instances not found in the netlist: {', '.join(sorted(targets - set(found)))}")

    if args.mode == "swap":
        edits = [(found[first][0], found[first][1], found[second][2]),
                 (found[second][0], found[second][1], found[first][2])]
        distance = members.index(second) - members.index(first)
        print(f"chain {args.chain}: SCD of {first} and {second} swapped, "
              f"chain now {len(members) - distance} flops long instead of {len(members)}")
    else:
        edits = [(found[first][0], found[first][1], "1'b0")]
        print(f"chain {args.chain}: SCD of {first} tied low")

    for begin, end, replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\") and not replacement.endswith(" "):
            replacement += " "
        text = text[:begin] + replacement + text[end:]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()

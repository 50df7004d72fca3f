#!/usr/bin/env python3
"""Puts the wiring of the named nets from one DEF into another.

The nets' entries in the NETS section of the base DEF are replaced by their
entries in the routed DEF; every other line of the base is kept as it is.
Both DEFs must list the same pins for each of these nets.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"def_splice: unexpected line {index + 1}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def pins(block):
    text = " ".join(line.split("+ ROUTED")[0] if "+ ROUTED" in line else line for line in block)
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    base_start, base_end = nets_section(base)
    routed_start, routed_end = nets_section(routed)
    base_entries = entries(base, base_start, base_end)
    routed_entries = entries(routed, routed_start, routed_end)

    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in base_entries else name
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"def_splice: net {name} is missing from "
                     f"{'the base' if key not in base_entries else 'the routed DEF'}")
        first, last = routed_entries[key]
        block = routed[first:last]
        if not any("+ ROUTED" in line for line in block):
            pin_count = len(pins(block))
            if pin_count > 1:
                sys.exit(f"def_splice: net {name} has {pin_count} pins and no wiring in the routed DEF")
        base_first, base_last = base_entries[key]
        if pins(base[base_first:base_last]) != pins(block):
            sys.exit(f"def_splice: net {name} has other pins in the routed DEF")
        replace[base_first] = (base_last, block)

    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(replace)} nets spliced")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Puts the PIN blocks of a LEF macro in the order of a reference LEF.

A layout read back from DEF lists its supply pins first, where the layout
flow lists them last, and the abstract writer follows that order. The pins
and their shapes are left as they are; the command fails where the two
LEFs do not have the same pins.
"""
import argparse
import re
import sys

BLOCK = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--like", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    order = [match.group(1) for match in BLOCK.finditer(open(args.like).read())]
    blocks = {match.group(1): match.group(0) for match in BLOCK.finditer(text)}
    if sorted(blocks) != sorted(order):
        sys.exit(f"lef_pin_order: the pins of {args.lef} differ from those of {args.like}")
    spans = [match.span() for match in BLOCK.finditer(text)]
    if any(spans[i][1] != spans[i + 1][0] for i in range(len(spans) - 1)):
        sys.exit(f"lef_pin_order: the PIN blocks of {args.lef} are not one run")
    text = text[:spans[0][0]] + "".join(blocks[name] for name in order) + text[spans[-1][1]:]
    with open(args.lef, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

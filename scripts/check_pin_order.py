#!/usr/bin/env python3
"""Holds a LEF abstract's signal pins to the edges and the order along each
edge of a reference abstract, and its clock pin to the middle of the south
edge. The spacing may differ."""
import argparse
import copy
import re
import sys

TOLERANCE_UM = 0.001
# the clock pin sits on an M5 track, which may be off the exact middle
CLOCK_TOLERANCE_UM = 0.2


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [[float(v) for v in r] for r in re.findall(
            r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body)]
        if not rects:
            sys.exit(f"{path}: pin {name} has no shape")
        pins[name.replace("\\", "")] = rects
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return width, height, pins


def place(width, height, rects):
    """Edge and position along it of a pin's shapes, or None."""
    x0 = min(r[0] for r in rects)
    y0 = min(r[1] for r in rects)
    x1 = max(r[2] for r in rects)
    y1 = max(r[3] for r in rects)
    if abs(y1 - height) < TOLERANCE_UM:
        return "north", (x0 + x1) / 2
    if abs(y0) < TOLERANCE_UM:
        return "south", (x0 + x1) / 2
    if abs(x0) < TOLERANCE_UM:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < TOLERANCE_UM:
        return "east", (y0 + y1) / 2
    return None


def edges(width, height, pins):
    found = {}
    faults = []
    for name, rects in pins.items():
        where = place(width, height, rects)
        if where is None:
            faults.append(f"{name} touches no edge")
        else:
            found[name] = where
    return found, faults


def check(reference, candidate, clock):
    ref_width, ref_height, ref_pins = reference
    width, height, pins = candidate
    faults = []
    ref_place, ref_faults = edges(ref_width, ref_height, ref_pins)
    if ref_faults:
        sys.exit("reference: " + "; ".join(ref_faults[:3]))
    place_of, faults = edges(width, height, pins)
    if sorted(ref_pins) != sorted(pins):
        faults.append(f"pins differ: {len(set(ref_pins) ^ set(pins))} in one abstract only")
    for name in sorted(set(ref_place) & set(place_of)):
        if ref_place[name][0] != place_of[name][0]:
            faults.append(f"{name} is on the {place_of[name][0]} edge, not the {ref_place[name][0]}")
    for edge in ("north", "south", "west", "east"):
        ref_order = [n for n, _ in sorted(((n, p[1]) for n, p in ref_place.items() if p[0] == edge), key=lambda i: i[1])]
        order = [n for n, _ in sorted(((n, p[1]) for n, p in place_of.items() if p[0] == edge), key=lambda i: i[1])]
        if order != ref_order:
            first = next((i for i, (a, b) in enumerate(zip(order, ref_order)) if a != b), min(len(order), len(ref_order)))
            faults.append(f"{edge} edge: order differs from the reference at position {first}")
        positions = sorted(p[1] for p in place_of.values() if p[0] == edge)
        if len(positions) != len(set(positions)):
            faults.append(f"{edge} edge: two pins share a position")
    if clock in place_of:
        edge, position = place_of[clock]
        if edge != "south" or abs(position - width / 2) > CLOCK_TOLERANCE_UM:
            faults.append(f"{clock} at {position:.3f} on the {edge} edge, not the middle of the south edge ({width / 2:.3f})")
    else:
        faults.append(f"no pin {clock}")
    return faults


def damaged(candidate):
    """Yields (what, candidate) with one fault each."""
    width, height, pins = candidate
    place_of, _ = edges(width, height, pins)
    south = sorted((n for n, p in place_of.items() if p[0] == "south"), key=lambda n: place_of[n][1])
    first, second = south[0], south[1]
    swapped = copy.deepcopy(pins)
    swapped[first], swapped[second] = pins[second], pins[first]
    yield "two south pins swapped", (width, height, swapped)
    moved = copy.deepcopy(pins)
    name = next(n for n, p in place_of.items() if p[0] == "north")
    moved[name] = [[0.0, height / 2, 0.48, height / 2 + 0.024]]
    yield "a north pin on the west edge", (width, height, moved)
    off = copy.deepcopy(pins)
    off["clk"] = [[r[0] + 2.0, r[1], r[2] + 2.0, r[3]] for r in pins["clk"]]
    yield "clk 2 um off the middle", (width, height, off)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--like", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    reference = read_lef(args.like)
    candidate = read_lef(args.lef)
    faults = check(reference, candidate, args.clock)
    for fault in faults:
        print(f"FAIL {fault}")
    width, height, pins = candidate
    print(f"check_pin_order: {args.lef} ({width} x {height} um, {len(pins)} signal pins) against {args.like}: "
          f"{len(faults)} faults")
    if faults:
        sys.exit(1)
    if args.self_test:
        for what, bad in damaged(candidate):
            if not check(reference, bad, args.clock):
                sys.exit(f"check_pin_order self-test: {what} was not caught")
            print(f"check_pin_order self-test: {what} is caught")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell area of each unit of a flat netlist, for the floorplan's bands.

Registers belong to the unit in their instance name. The netlist is flat, so
a logic cell is shared out among the units whose registers or memories it
feeds, by the number of their inputs in whose fan-in cone it lies. Plain
flip-flops count at the size of their scan twins, as in the floorplan
arithmetic.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "YS", "YC"}
CLOCK_PINS = {"CLK", "clk", "CE"}


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + re.sub(r"\[.*", "", parts[1])
    top = re.sub(r"\[.*", "", parts[0])
    match = re.match(r"u_(echo|res)\d+$", top)
    if match:
        return f"u_{match.group(1)} wrappers"
    return top


def sequential(master, macro):
    return "DFF" in master or master.startswith("ICG") or master == macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()

    sizes = floorplan.lef_sizes(args.lef)
    text = open(args.netlist).read()
    instances = {}
    driver = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    if not instances:
        sys.exit(f"{args.netlist}: no instances")

    shares = collections.defaultdict(collections.Counter)
    for name, (master, pins) in instances.items():
        if not sequential(master, args.macro):
            continue
        unit = unit_of(name) or "top"
        cone = set()
        stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in cone or sequential(instances[source][0], args.macro):
                continue
            cone.add(source)
            stack += [net for pin, net in instances[source][1].items() if pin not in OUTPUT_PINS]
        for cell in cone:
            shares[cell][unit] += 1

    area = collections.Counter()
    registers = collections.Counter()
    for name, (master, pins) in instances.items():
        if master == args.macro:
            continue
        twin = floorplan.scan_twin(master)
        if twin not in sizes:
            sys.exit(f"no LEF size for {twin}")
        width, height = sizes[twin]
        cell = width * height / 1e6
        if sequential(master, args.macro):
            unit = unit_of(name) or "top"
            area[unit] += cell
            registers[unit] += "DFF" in master
            continue
        share = shares.get(name)
        if not share:
            area["driving ports only"] += cell
            continue
        total = sum(share.values())
        for unit, count in share.items():
            area[unit] += cell * count / total

    print(f"{'unit':24s} {'area_um2':>9s} {'registers':>9s}")
    for unit, value in area.most_common():
        print(f"{unit:24s} {value:9.1f} {registers[unit]:9d}")
    print(f"{'total':24s} {sum(area.values()):9.1f} {sum(registers.values()):9d}")


if __name__ == "__main__":
    main()

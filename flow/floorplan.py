#!/usr/bin/env python3
"""Floorplan arithmetic: outline, macro slots and pin plan, written as Tcl."""
import argparse
import json
import math
import os
import re
import sys

NM = 1000
SITE_W = 54
ROW_H = 270
M4_PITCH, M4_OFFSET = 48, 12
M5_PITCH, M5_OFFSET = 48, 12
M6_PITCH, M6_OFFSET = 64, 16
# macro corners go on a grid common to rows, sites and the M4 and M5 tracks
MACRO_GRID_X = 432
MACRO_GRID_Y = 2160

EDGE_RULES = [
    ("north", r"^(desc|patch)_"),
    ("west", r"^fh_in_"),
    ("east", r"^fh_out_"),
    ("south", r"^(refined_|reg_|clk$|rst_n$|cfg_clk$|cfg_rst_n$|test_mode$|scan_en$|scan_in$|scan_out$)"),
]


def um(value):
    return int(round(value * NM))


def snap_down(value, grid, offset=0):
    return (value - offset) // grid * grid + offset


def snap_up(value, grid, offset=0):
    return -((offset - value) // grid) * grid + offset


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (um(float(words[1])), um(float(words[3])))
    return sizes


def netlist(path):
    text = open(path).read()
    head = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\n\s*(wire|[A-Za-z]\w*\s+\\?[^\s(]+\s*\()", text, re.S)
    if not head:
        sys.exit(f"{path}: no module header")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        ports.append((name, direction, None if msb == "" else (int(msb), int(lsb))))
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?[^\s(]+\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return ports, masters


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def bits(ports):
    for name, direction, width in ports:
        if width is None:
            yield name, name
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                yield name, f"{name}[{index}]"


def edge_of(port):
    for edge, pattern in EDGE_RULES:
        if re.search(pattern, port):
            return edge
    return None


def spread(count, start, end, pitch_min, grid, offset):
    """Centres of count pins spread evenly over [start, end], on tracks."""
    if count == 0:
        return []
    pitch = max(pitch_min, (end - start) // count)
    pitch = max(grid, pitch // grid * grid)
    span = pitch * (count - 1)
    if span > end - start:
        sys.exit(f"{count} pins at {pitch} nm do not fit in {end - start} nm")
    first = snap_down(start + (end - start - span) // 2, grid, offset)
    return [first + pitch * index for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = json.load(open(args.settings))
    sizes = lef_sizes(args.lef)
    ports, masters = netlist(args.netlist)
    macro = settings["macro_master"]
    macro_w, macro_h = sizes[macro]

    # measured area of the scan netlist
    cell_area = 0
    missing = []
    for master, number in masters.items():
        if master == macro:
            continue
        twin = scan_twin(master)
        if twin not in sizes:
            missing.append(twin)
            continue
        width, height = sizes[twin]
        cell_area += number * width * height
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")
    macro_count = masters.get(macro, 0)
    if macro_count != 10:
        sys.exit(f"expected 10 instances of {macro}, found {macro_count}")
    macro_area = macro_count * macro_w * macro_h

    # outline, fixed at RTL freeze
    if "frozen_core_um" in settings:
        core_w, core_h = (um(value) for value in settings["frozen_core_um"])
    else:
        core_area = (cell_area + macro_area) / settings["utilization"]
        core_w = math.sqrt(core_area / settings["aspect"])
        core_w = snap_up(int(core_w), MACRO_GRID_X)
        core_h = snap_up(int(core_w * settings["aspect"]), MACRO_GRID_Y)
    margin = um(settings["core_margin_um"])
    die_w, die_h = core_w + 2 * margin, core_h + 2 * margin
    core = (margin, margin, margin + core_w, margin + core_h)

    # echo field: per row, column | pair | column | pair | column
    channel = snap_up(macro_w + um(settings["echo_channel_um"]), MACRO_GRID_X) - macro_w
    pair_w = 2 * macro_w + channel
    column = snap_down((core_w - 2 * pair_w) // 3, MACRO_GRID_X)
    if column < um(settings["min_column_um"]):
        sys.exit(f"side columns of {column / NM} um are under the {settings['min_column_um']} um that taps need")
    extra = core_w - 3 * column - 2 * pair_w
    pair_x = [core[0] + column, core[0] + 2 * column + pair_w + extra // 2]
    pair_x = [snap_down(x - core[0], MACRO_GRID_X) + core[0] for x in pair_x]

    north = snap_up(int(core_h * settings["north_band_share"]), MACRO_GRID_Y)
    gap = snap_up(um(settings["echo_row_gap_um"]), MACRO_GRID_Y)
    upper_y = core[3] - north - macro_h
    upper_y = snap_down(upper_y - core[1], MACRO_GRID_Y) + core[1]
    lower_y = upper_y - gap - macro_h
    lower_y = snap_down(lower_y - core[1], MACRO_GRID_Y) + core[1]
    south = snap_up(um(settings["south_band_um"]), MACRO_GRID_Y)
    res_y = core[1] + south
    if lower_y - (res_y + macro_h) < um(10):
        sys.exit("no room for the zoom band between the echo field and the residual banks")

    slots = {}
    for row, y in enumerate([upper_y, lower_y]):
        for pair in range(2):
            bank = 4 * row + 2 * pair
            left = pair_x[pair]
            slots[f"echo{bank}"] = (left, y, "MY")
            slots[f"echo{bank + 1}"] = (left + macro_w + channel, y, "R0")
    res_channel = snap_up(macro_w + um(settings["res_channel_um"]), MACRO_GRID_X) - macro_w
    res_left = snap_down(core[0] + (core_w - 2 * macro_w - res_channel) // 2, MACRO_GRID_X)
    slots["res0"] = (res_left, res_y, "MY")
    slots["res1"] = (res_left + macro_w + res_channel, res_y, "R0")
    for name, (x, y, orient) in slots.items():
        if x % MACRO_GRID_X or y % MACRO_GRID_Y:
            sys.exit(f"{name} is off the macro grid")

    # pins by edge
    by_edge = {"north": [], "south": [], "west": [], "east": []}
    unplaced = []
    for port, bit in bits(ports):
        edge = edge_of(port)
        if edge is None:
            unplaced.append(bit)
        else:
            by_edge[edge].append((port, bit))
    if unplaced:
        sys.exit(f"no edge for ports {unplaced[:8]}")

    pins = []
    layers = settings["pin_layers"]
    pitch_min = um(settings["edge_pitch_min_um"])

    # north: descriptor link, then patch link, west to east
    xs = spread(len(by_edge["north"]), core[0], core[2], pitch_min, M5_PITCH, M5_OFFSET)
    for (port, bit), x in zip(by_edge["north"], xs):
        pins.append((bit, "north", layers["north"][0], x, die_h))

    # south: beside the residual pair, clocks and resets nearest the centre
    south_bits = dict((bit, port) for port, bit in by_edge["south"])

    def take(pattern):
        found = [bit for bit in south_bits if re.match(pattern, bit)]
        for bit in found:
            del south_bits[bit]
        return found

    def chains(first, last):
        found = []
        for index in range(first, last + 1):
            found += take(rf"scan_in\[{index}\]$") + take(rf"scan_out\[{index}\]$")
        return found

    west_part = chains(0, 7) + take(r"refined_")
    for name in ("test_mode", "scan_en", "rst_n"):
        west_part += take(name + "$")
    clock = take(r"clk$")
    east_part = take(r"cfg_clk$") + take(r"cfg_rst_n$") + take(r"reg_") + chains(8, 15)
    if south_bits:
        sys.exit(f"south pins left over: {sorted(south_bits)[:8]}")
    halo = um(settings["halo_other_um"])
    xs = spread(len(west_part), core[0], res_left - halo, pitch_min, M5_PITCH, M5_OFFSET)
    pins += [(bit, "south", layers["south"][0], x, 0) for bit, x in zip(west_part, xs)]
    right = slots["res1"][0] + macro_w + halo
    xs = spread(len(east_part), right, core[2], pitch_min, M5_PITCH, M5_OFFSET)
    pins += [(bit, "south", layers["south"][0], x, 0) for bit, x in zip(east_part, xs)]

    # the clock enters at the middle of the south edge, up the channel between
    # R0 and R1, so that the tree starts near the centre of its sinks
    clock_x = snap_down(res_left + macro_w + res_channel // 2, M5_PITCH, M5_OFFSET)
    pins += [(bit, "south", layers["south"][0], clock_x, 0) for bit in clock]

    # west and east: fronthaul bit i at the same height on both edges
    west = [bit for port, bit in by_edge["west"]]
    east = [bit for port, bit in by_edge["east"]]
    if [b.replace("fh_in_", "") for b in west] != [b.replace("fh_out_", "") for b in east]:
        sys.exit("fronthaul ports differ between west and east")
    ys = spread(len(west), lower_y, upper_y + macro_h, um(settings["fronthaul_min_pitch_um"]), M6_PITCH, M6_OFFSET)
    for in_bit, out_bit, y in zip(west, east, ys):
        pins.append((in_bit, "west", layers["west"][0], 0, y))
        pins.append((out_bit, "east", layers["east"][0], die_w, y))

    plan = {
        "generated_by": "flow/floorplan.py",
        "die_um": [0, 0, die_w / NM, die_h / NM],
        "core_um": [c / NM for c in core],
        "cell_area_um2": round(cell_area / NM / NM, 3),
        "macro_area_um2": round(macro_area / NM / NM, 3),
        "utilization": round((cell_area + macro_area) / (core_w * core_h), 4),
        "bands_um": {
            "north": [(core[3] - north) / NM, core[3] / NM],
            "echo": [lower_y / NM, (upper_y + macro_h) / NM],
            "zoom": [(res_y + macro_h) / NM, lower_y / NM],
            "south": [core[1] / NM, (res_y + macro_h) / NM],
        },
        "macros": {name: [x / NM, y / NM, orient] for name, (x, y, orient) in slots.items()},
        "macro_size_um": [macro_w / NM, macro_h / NM],
        "halo_um": {"pin_side": settings["halo_pin_side_um"], "other": settings["halo_other_um"]},
        "pins": {bit: [edge, layer, x / NM, y / NM] for bit, edge, layer, x, y in pins},
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    # Tcl for the floorplan stage
    lines = ["# generated by flow/floorplan.py from the netlist's area and flow/floorplan.json"]
    lines.append(f"set plan_die {{0 0 {die_w / NM} {die_h / NM}}}")
    lines.append(f"set plan_core {{{' '.join(str(c / NM) for c in core)}}}")
    lines.append(f"set plan_halo_pin {settings['halo_pin_side_um']}")
    lines.append(f"set plan_halo_other {settings['halo_other_um']}")
    for name, (x, y, orient) in sorted(slots.items()):
        lines.append(f"dict set plan_macros {name} {{{x / NM} {y / NM} {orient}}}")
    for bit, edge, layer, x, y in pins:
        # the shape lies inside the die, its outer end on the edge
        length = 480 if layer in ("M4", "M5") else 512
        width = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}[layer]
        inward = {"north": (0, -1), "south": (0, 1), "west": (1, 0), "east": (-1, 0)}[edge]
        x += inward[0] * length // 2
        y += inward[1] * length // 2
        size = (width, length) if edge in ("north", "south") else (length, width)
        lines.append(f"lappend plan_pins {{{{{bit}}} {layer} {x / NM} {y / NM} {{{size[0] / NM} {size[1] / NM}}}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"cells {cell_area / NM / NM:.1f} um2, macros {macro_area / NM / NM:.1f} um2, "
          f"die {die_w / NM} x {die_h / NM} um, utilization {plan['utilization']:.3f}, "
          f"columns {column / NM} um, zoom band {(lower_y - res_y - macro_h) / NM} um")


if __name__ == "__main__":
    main()

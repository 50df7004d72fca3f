#!/usr/bin/env python3
"""Holds a placed rdr to its floorplan and scan targets."""
import argparse
import copy
import json
import os
import re
import sys

import numpy

import spare_plan

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_RULES = [
    ("north", r"^(desc|patch)_"),
    ("west", r"^fh_in_"),
    ("east", r"^fh_out_"),
    ("south", r"^(refined_|reg_|clk$|rst_n$|cfg_clk$|cfg_rst_n$|test_mode$|scan_en$|scan_in\[|scan_out\[)"),
]
TAP_REACH_UM = 30.0
# a pass-through register lies within this of its bit's pins' height
PASSTHRU_ROW_REACH_UM = 2.16
PLACED_GROWTH = 0.06
MAX_SCAN_EN_FANOUT = 64
# an ECO joins its new flip-flops to the nearest chain, so its layouts are
# allowed the spread that it adds
chain_spread = 1


class Fault(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            components[name.replace("\\", "")] = {"master": master, "status": "UNPLACED"}
    section = section_pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.S | re.M):
        name, net, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not layer or not place:
            pins[name.replace("\\", "")] = None
            continue
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        box = [int(v) / units for v in layer.groups()[1:]]
        pins[name.replace("\\", "")] = {"layer": layer.group(1), "x": x, "y": y,
                                        "box": [x + box[0], y + box[1], x + box[2], y + box[3]]}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        name, body = match.groups()
        # connections come first; a routed net's wiring follows the first '+'
        connections = body.split("\n+", 1)[0].split(" + ", 1)[0]
        nets[name.replace("\\", "")] = [tuple(part.replace("\\", "").split())
                                         for part in re.findall(r"\( ([^)]*) \)", connections)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    # rows in database units, for the spare plan (their tops come from the site)
    row_segments = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        site, x, y, orient, count, step = match.groups()
        row_segments.append({"site": site, "x0": int(x), "x1": int(x) + int(count) * int(step), "y0": int(y),
                             "orient": orient, "step": int(step)})
    directions = {name.replace("\\", ""): direction for name, direction in
                  re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section_pins, re.M)}
    return {"die": die, "components": components, "pins": pins, "rows": rows, "nets": nets,
            "units": int(units), "row_segments": row_segments, "pin_directions": directions}


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        index, length, domain, head, tail = line.split()
        chains.append({"index": int(index), "length": int(length), "domain": domain,
                       "head": head.replace("\\", ""), "tail": tail.replace("\\", "")})
    return chains


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def trace_chains(design):
    """Follows each chain from scan_in to scan_out through SI and QN, past
    buffers and inverters. Returns the chains, each a list of (flop,
    inversions on the way into its SI), the inversions on the way out to
    scan_out, and the faults found."""
    components = design["components"]
    pin_net = {}
    port_net = {}
    for net, members in design["nets"].items():
        for member in members:
            if member[0] == "PIN":
                port_net[member[1]] = net
            else:
                pin_net[member] = net
    drivers = {}
    for (inst, pin), net in pin_net.items():
        master = components.get(inst, {}).get("master", "")
        if (master.startswith("SDFH") and pin == "QN") or (master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "Y"):
            drivers[net] = (inst, pin)

    def source(net, depth=0, inversions=0):
        for member in design["nets"].get(net, []):
            if member[0] == "PIN" and member[1].startswith("scan_in["):
                return member[1], inversions
        driver = drivers.get(net)
        if driver is None or depth > 20:
            return None, inversions
        inst, pin = driver
        if pin == "QN":
            return inst, inversions + 1
        inverting = components[inst]["master"].startswith(("INV", "CKINV"))
        return source(pin_net.get((inst, "A")), depth + 1, inversions + inverting)

    successor = {}
    faults = []
    for (inst, pin), net in pin_net.items():
        if pin != "SI" or not components.get(inst, {}).get("master", "").startswith("SDFH"):
            continue
        origin, inversions = source(net)
        if origin is None:
            faults.append(f"scan input of {inst} comes from no flop or scan port")
        elif origin in successor:
            faults.append(f"{origin} feeds two scan inputs")
        else:
            successor[origin] = (inst, inversions)
    traced, exits = [], []
    for index in range(16):
        links = []
        at = successor.get(f"scan_in[{index}]")
        while at is not None and len(links) <= len(components):
            links.append(at)
            at = successor.get(at[0])
        end, inversions = source(port_net.get(f"scan_out[{index}]"))
        if not links or end != links[-1][0]:
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        traced.append(links)
        exits.append(inversions)
    return traced, exits, faults


def scan_enable_tree(design):
    """Leaf pins and the largest fan-out of the buffer tree behind scan_en."""
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            if member[0] != "PIN":
                pin_net[member] = net
    roots = [net for net, members in design["nets"].items() if ("PIN", "scan_en") in members]
    leaves, widest, frontier = 0, 0, roots
    while frontier:
        following = []
        for net in frontier:
            loads = [m for m in design["nets"][net] if m[0] != "PIN" and m[1] not in ("Y", "QN")]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                if components[inst]["master"].startswith(("BUF", "INV", "HB")):
                    following.append(pin_net[(inst, "Y")])
                else:
                    leaves += 1
        frontier = following
    return leaves, widest


def check(design, plan, settings, chains, sizes, signal_layers):
    """Runs every check; returns a list of faults."""
    faults = []

    def fault(text):
        faults.append(text)

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    macro_master = settings["macro_master"]
    macros = {name: c for name, c in components.items() if c["master"] == macro_master}
    cells = {name: c for name, c in components.items()
             if c["master"] != macro_master and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))}
    taps = {name: c for name, c in components.items() if c["master"].startswith("TAPCELL")}

    # outline and utilization
    if abs(height / width - settings["aspect"]) > 0.02:
        fault(f"outline {width} x {height} um is not {settings['aspect']} times as tall as wide")
    core = plan["core_um"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs(plan["utilization"] - settings["utilization"]) > 0.01:
        fault(f"starting utilization {plan['utilization']} is not {settings['utilization']}")
    for name, c in components.items():
        if c["status"] == "UNPLACED":
            fault(f"{name} is not placed")
            return faults
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    placed = (cell_area + macro_area) / core_area
    if placed > settings["utilization"] + PLACED_GROWTH:
        fault(f"placed utilization {placed:.3f} has grown over {settings['utilization'] + PLACED_GROWTH:.2f}")
    # the plan's start is the synthesized netlist's; the spares come on top
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for name, c in cells.items() if name.startswith("spare_"))
    with_spares = plan["utilization"] + spare_area / core_area
    if abs(with_spares - settings["utilization"]) > 0.01:
        fault(f"starting utilization with spares {with_spares:.3f} is not {settings['utilization']}")
    print(f"utilization: starting {plan['utilization']:.3f}, with {spare_area:.1f} um2 of spares {with_spares:.3f}, "
          f"now {placed:.3f} (cells without fill and taps, and macros)")

    # macros: slots, orientation, pairs facing their channels
    if len(macros) != 10:
        fault(f"{len(macros)} macros, not 10")
    boxes = {}
    for name, c in macros.items():
        match = re.match(r"u_(echo|res)(\d+)\.", name)
        if not match:
            fault(f"macro {name} has no slot")
            continue
        slot = match.group(1) + match.group(2)
        x, y, orient = plan["macros"][slot]
        if abs(c["x"] - x) > 1e-6 or abs(c["y"] - y) > 1e-6 or c["orient"] != {"R0": "N", "MY": "FN"}[orient]:
            fault(f"macro {name} at ({c['x']}, {c['y']}) {c['orient']}, not in slot {slot} ({x}, {y}) {orient}")
        if c["status"] not in ("FIXED", "FIRM"):
            fault(f"macro {name} is {c['status']}")
        if round(c["x"] * 1000) % 432 or round(c["y"] * 1000) % 2160:
            fault(f"macro {name} is off the macro grid")
        box = box_of(c, sizes)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fault(f"macro {name} lies outside the core")
        boxes[slot] = (box, c["orient"])
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = list(boxes)[first], list(boxes)[second]
            if overlaps(boxes[a][0], boxes[b][0]):
                fault(f"macros {a} and {b} overlap")
    if all(f"echo{bank}" in boxes for bank in range(8)):
        upper = {boxes[f"echo{bank}"][0][1] for bank in range(4)}
        lower = {boxes[f"echo{bank}"][0][1] for bank in range(4, 8)}
        if len(upper) != 1 or len(lower) != 1 or min(upper) <= max(lower):
            fault("echo banks 0 to 3 do not form the upper row above banks 4 to 7")
        for left in range(0, 8, 2):
            a, b = boxes[f"echo{left}"], boxes[f"echo{left + 1}"]
            channel = b[0][0] - a[0][2]
            if a[1] != "FN" or b[1] != "N" or not 10.0 <= channel <= 14.0:
                fault(f"echo{left} and echo{left + 1} do not face a channel of about 12 um ({channel:.2f} um)")
    if "res0" in boxes and "res1" in boxes:
        a, b = boxes["res0"], boxes["res1"]
        middle = (a[0][0] + b[0][2]) / 2
        if a[1] != "FN" or b[1] != "N" or abs(middle - (core[0] + core[2]) / 2) > 1.0:
            fault("R0 and R1 are not a mirrored pair at the south centre")
        lowest_echo = min((box[0][1] for slot, box in boxes.items() if slot.startswith("echo")), default=0)
        if a[0][3] >= lowest_echo:
            fault("the residual banks are not south of the echo field")

    # keep-outs around macros, wider on the pin side
    halo_pin, halo_other = settings["halo_pin_side_um"], settings["halo_other_um"]
    zones = []
    for slot, (box, orient) in boxes.items():
        left = halo_pin if orient == "N" else halo_other
        right = halo_pin if orient == "FN" else halo_other
        zones.append((slot, [box[0] - left + 1e-6, box[1] - halo_other + 1e-6,
                             box[2] + right - 1e-6, box[3] + halo_other - 1e-6]))
    for name, c in list(cells.items()) + list(taps.items()):
        box = box_of(c, sizes)
        for slot, zone in zones:
            if overlaps(box, zone):
                fault(f"{name} lies in the keep-out of {slot}")
                break

    # taps within reach along each row
    taps_by_row = {}
    for c in taps.values():
        taps_by_row.setdefault(round(c["y"], 3), []).append(c["x"])
    far = 0
    for name, c in cells.items():
        xs = taps_by_row.get(round(c["y"], 3), [])
        if not xs or min(abs(x - c["x"]) for x in xs) > TAP_REACH_UM:
            far += 1
            if far <= 3:
                fault(f"{name} is over {TAP_REACH_UM} um from a tap in its row")

    # pins: edge, layer, inside the die, fronthaul bit i level on both edges
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(signal_layers[1]) + 1])
    for name, pin in design["pins"].items():
        if pin is None:
            fault(f"pin {name} is not placed")
            continue
        edge = next((e for e, pattern in EDGE_RULES if re.search(pattern, name)), None)
        if edge is None:
            fault(f"pin {name} belongs to no edge")
            continue
        box = pin["box"]
        on_edge = {"north": abs(box[3] - die[3]) < 1e-6, "south": abs(box[1] - die[1]) < 1e-6,
                   "west": abs(box[0] - die[0]) < 1e-6, "east": abs(box[2] - die[2]) < 1e-6}[edge]
        if not on_edge:
            fault(f"pin {name} is not on the {edge} edge")
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            fault(f"pin {name} reaches outside the die")
        if pin["layer"] not in settings["pin_layers"][edge] or pin["layer"] not in allowed:
            fault(f"pin {name} is on {pin['layer']}")
    for name, pin in design["pins"].items():
        if name.startswith("fh_in_") and pin:
            twin = design["pins"].get("fh_out_" + name[len("fh_in_"):])
            if not twin or abs(twin["y"] - pin["y"]) > 1e-6:
                fault(f"pin {name} has no fronthaul output at its height")

    # pass-through registers: stage 1 in the west margin, stage 2 in the east
    # margin, each by its bit's pins
    west_zone = min((zone[0] for slot, zone in zones), default=None)
    east_zone = max((zone[2] for slot, zone in zones), default=None)
    stages = {"mid": ("fh_in_", "west"), "out": ("fh_out_", "east")}
    found = {"mid": 0, "out": 0}
    astray = []
    for name, c in cells.items():
        match = re.match(r"u_passthru\.(mid|out)_(valid|data\[(\d+)\])", name)
        if not match:
            continue
        stage = match.group(1)
        found[stage] += 1
        prefix, side = stages[stage]
        pin = design["pins"].get(prefix + ("valid" if match.group(2) == "valid" else f"data[{match.group(3)}]"))
        box = box_of(c, sizes)
        off = abs((box[1] + box[3]) / 2 - (pin["box"][1] + pin["box"][3]) / 2) if pin else float("inf")
        outside = box[2] > west_zone if side == "west" else box[0] < east_zone
        if outside or off > PASSTHRU_ROW_REACH_UM:
            astray.append((off, name, side, box))
    for off, name, side, box in sorted(astray, reverse=True)[:3]:
        fault(f"pass-through register {name} at ({box[0]:.3f}, {box[1]:.3f}) um is not in the {side} margin "
              f"within {PASSTHRU_ROW_REACH_UM} um of its pins' height ({off:.3f} um off)")
    if len(astray) > 3:
        fault(f"{len(astray)} pass-through registers in all lie astray")
    for stage, count in found.items():
        if count != 257:
            fault(f"{count} pass-through registers of stage {stage}, not 257")

    # routing layers of the flow
    low, high = signal_layers
    if LAYER_ORDER.index(high) > LAYER_ORDER.index("M7") or LAYER_ORDER.index(low) < 0:
        fault(f"signal layers {low}-{high} reach over M7")

    # scan chains
    scan = {name for name, c in cells.items() if c["master"].startswith("SDFH")}
    plain = {name for name, c in cells.items() if c["master"].startswith("DFF")}
    if len(chains) != settings["scan_chains"]:
        fault(f"{len(chains)} scan chains, not {settings['scan_chains']}")
    else:
        if chains[-1]["domain"] != "cfg_clk" or any(c["domain"] != "clk" for c in chains[:-1]):
            fault("chain 15 is not the cfg_clk domain alone, or chains 0 to 14 are not clk")
        lengths = [c["length"] for c in chains[:-1]]
        if max(lengths) - min(lengths) > chain_spread:
            fault(f"chains 0 to 14 are not balanced: {min(lengths)} to {max(lengths)}")
        if sum(c["length"] for c in chains) != len(scan):
            fault(f"chains hold {sum(c['length'] for c in chains)} flops, the layout {len(scan)} scan flops")
        for c in chains:
            if c["head"] not in scan or c["tail"] not in scan:
                fault(f"chain {c['index']} ends on a flop that is not a placed scan flop")
    if len(plain) != 8:
        fault(f"{len(plain)} plain flops, not the 8 of the reset synchronizers")
    if design["nets"]:
        traced, _, trace_faults = trace_chains(design)
        for text in trace_faults[:5]:
            fault(text)
        traced = [[flop for flop, _ in links] for links in traced]
        seen = [flop for flops in traced for flop in flops]
        if len(seen) != len(set(seen)) or set(seen) != scan:
            fault(f"the chains pass {len(set(seen))} of {len(scan)} scan flops")
        for index, flops in enumerate(traced):
            if index < len(chains) and flops and (len(flops) != chains[index]["length"] or
                                                  flops[0] != chains[index]["head"]):
                fault(f"chain {index} in the layout differs from the chain report")
        leaves, widest = scan_enable_tree(design)
        gates = sum(1 for c in cells.values() if c["master"].startswith("ICG"))
        if leaves != len(scan) + gates:
            fault(f"scan_en reaches {leaves} pins, not the {len(scan) + gates} of the scan flops and clock gates")
        if widest > MAX_SCAN_EN_FANOUT:
            fault(f"scan_en has no buffer tree: a net of it drives {widest} pins")
    else:
        fault("the DEF has no nets to trace the chains by")
    return faults


def damage(design, plan, chains):
    """Yields (what, design, plan, chains) with one fault each."""
    def macro(d, prefix):
        return next(name for name, c in d["components"].items()
                    if name.startswith(prefix) and not c["master"].startswith(("SDFH", "DFF", "TAP")) and
                    c["master"].startswith("fakeram"))

    d = copy.deepcopy(design)
    d["components"][macro(d, "u_echo2.")]["orient"] = "N"
    yield "macro turned", d, plan, chains
    d = copy.deepcopy(design)
    box = d["components"][macro(d, "u_echo5.")]
    name = next(n for n, c in d["components"].items() if c["master"].startswith("SDFH"))
    d["components"][name].update(x=box["x"] - 0.5, y=box["y"])
    yield "cell in a keep-out", d, plan, chains
    d = copy.deepcopy(design)
    d["pins"]["desc_valid"]["box"][3] -= 5.0
    yield "pin off its edge", d, plan, chains
    d = copy.deepcopy(design)
    d["pins"]["fh_out_data[7]"]["y"] += 0.128
    yield "fronthaul bit out of line", d, plan, chains
    d = copy.deepcopy(design)
    name = next(n for n in d["components"] if n.startswith("u_passthru.out_data[148]"))
    d["components"][name].update(x=57.348, y=7.56)
    yield "pass-through register off its row", d, plan, chains
    d = copy.deepcopy(design)
    name = next(n for n in d["components"] if n.startswith("u_passthru.mid_data[7]"))
    d["components"][name].update(x=31.0)
    yield "pass-through register out of the west margin", d, plan, chains
    d = copy.deepcopy(design)
    d["pins"]["reg_ack"]["layer"] = "M8"
    yield "pin above M7", d, plan, chains
    p = copy.deepcopy(plan)
    p["utilization"] = 0.60
    yield "utilization", design, p, chains
    c = copy.deepcopy(chains)
    c[-1]["domain"] = "clk"
    yield "chain 15 on clk", design, plan, c
    c = copy.deepcopy(chains)
    c[3]["length"] += 40
    yield "chains unbalanced", design, plan, c
    d = copy.deepcopy(design)
    for net, members in d["nets"].items():
        if any(m[1:] == ("SI",) and m[0] == chains[5]["tail"] for m in members):
            d["nets"][net] = [m for m in members if not (m[0] == chains[5]["tail"] and m[1] == "SI")]
            break
    yield "chain broken", d, plan, chains
    d = copy.deepcopy(design)
    root = next(net for net, members in d["nets"].items() if ("PIN", "scan_en") in members)
    for net, members in d["nets"].items():
        if net != root and any(m[1] == "SE" for m in members):
            d["nets"][root] += [m for m in members if m[1] == "SE"]
            d["nets"][net] = [m for m in members if m[1] != "SE"]
    yield "scan_en without a tree", d, plan, chains
    d = copy.deepcopy(design)
    d["components"] = {n: v for n, v in d["components"].items() if not (v["master"].startswith("TAPCELL") and v["x"] > 60)}
    yield "taps missing", d, plan, chains


def damage_spares(design, spares_plan, context):
    """Yields (what, design) with one fault each in the spares: every set
    removed in turn, a gate input untied, a gate output connected, a set
    moved by a site, a spare left unfixed. The copies share all they leave
    alone with the real layout."""
    found, _ = spare_plan.spare_sets(design)
    for s in spare_plan_sets(spares_plan):
        d = dict(design)
        d["components"] = dict(design["components"])
        for name in found.get(s, {}).values():
            del d["components"][name]
        yield f"spare set {s} removed", d
    first = spares_plan["sets"][0]["name"]
    cells = found[first]
    pin_net, _, _ = context.spare_pins(design)
    d = dict(design)
    d["nets"] = dict(design["nets"])
    net = pin_net[(cells["nand0"], "B")]
    d["nets"][net] = [m for m in design["nets"][net] if m != (cells["nand0"], "B")]
    yield "spare gate input untied", d
    d = dict(design)
    d["nets"] = dict(design["nets"])
    net = next(n for n, members in design["nets"].items() if len(members) > 1 and
               not any(m[0].startswith("spare_") or m[0] == "PIN" for m in members))
    d["nets"][net] = design["nets"][net] + [(cells["xor0"], "Y")]
    yield "spare gate output connected", d
    d = dict(design)
    d["components"] = dict(design["components"])
    step = design["row_segments"][0]["step"] / design["units"]
    for name in found[spares_plan["sets"][-1]["name"]].values():
        d["components"][name] = dict(design["components"][name], x=round(design["components"][name]["x"] + step, 3))
    yield "spare set moved by a site", d
    d = dict(design)
    d["components"] = dict(design["components"])
    d["components"][cells["hb0"]] = dict(design["components"][cells["hb0"]], status="PLACED")
    yield "spare cell unfixed", d


def spare_plan_sets(spares_plan):
    return [s["name"] for s in spares_plan["sets"]]


def damage_port_buffers(design, distances):
    """Yields (what, design) with a port's buffer moved 15 um from its pin,
    into the core."""
    port = min(distances, key=lambda p: distances[p][0])
    buffer = distances[port][1]
    box, die = design["pins"][port]["box"], design["die"]
    gaps = {(1, 0): box[0] - die[0], (-1, 0): die[2] - box[2], (0, 1): box[1] - die[1], (0, -1): die[3] - box[3]}
    dx, dy = min(gaps, key=gaps.get)
    d = dict(design)
    d["components"] = dict(design["components"])
    c = design["components"][buffer]
    d["components"][buffer] = dict(c, x=round(c["x"] + 15.0 * dx, 3), y=round(c["y"] + 15.0 * dy, 3))
    yield f"port buffer of {port} moved 15 um", d


def report_spares(spares_plan, figures):
    sets = spares_plan["sets"]
    by_area = sum(1 for s in sets if s["how"] == "area")
    print(f"spares: {len(sets)} sets planned ({by_area} by row area, {len(sets) - by_area} for reach) in "
          f"{spares_plan['columns']} x {spares_plan['tile_rows']} tiles of {spare_plan.SPARE_TILE_UM} um")
    print(f"spares: bound {figures['bound']:.3f} um = farthest row sample {figures['sample_reach']:.3f} um from a set "
          f"centre + the larger of half a set's width {figures['set_width'] / 2:.3f} um and the farthest spare from "
          f"its set's centre {figures['spread']:.3f} um + one sample step {figures['step']:.3f} um")
    if figures["kinds"]:
        print("spares: farthest placed cell from a spare, by kind (um): " +
              ", ".join(f"{kind} {value:.3f}" for kind, value in figures["kinds"].items()))
    else:
        print("spares: no standard cell is placed yet; no reach by kind")
    if figures.get("unstitched"):
        print("spares: the layout's flip-flops are not stitched yet; the spare flip-flops' SI and QN are not checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings")
    parser.add_argument("--plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--spares", metavar="FLOORPLAN_DEF",
                        help="hold the spare cells to their plan and to their place in the floorplan stage's DEF")
    parser.add_argument("--port-buffer-reach", type=float, metavar="UM",
                        help="hold each data port's first or last buffer within UM of its pin (after the clock tree)")
    parser.add_argument("--spare-map", metavar="FILE", help="write the layout's spare cells to FILE")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare cells that a metal-only fix has taken, one name at the head of each line")
    parser.add_argument("--chain-spread", type=int, default=1, help="largest difference of the clk chains' lengths")
    parser.add_argument("--spares-only", action="store_true",
                        help="leave out the floorplan and scan checks (for a DEF before placement)")
    parser.add_argument("--self-test", action="store_true",
                        help="damage the inputs one way at a time and fail unless each is caught")
    args = parser.parse_args()
    global chain_spread
    chain_spread = args.chain_spread
    if not args.spares_only:
        for option in ("settings", "plan", "chains"):
            if getattr(args, option) is None:
                parser.error(f"the following arguments are required: --{option}")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
        [os.path.join(platform, "fakeram_256x64.lef")]
    inputs = [args.def_file] + lefs + ([] if args.spares_only else [args.settings, args.plan, args.chains]) + \
        ([args.spares] if args.spares else [])
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    design = read_def(args.def_file)
    sizes = lef_sizes(lefs)
    layers = args.signal_layers.split("-")
    if not design["components"] or not design["pins"]:
        sys.exit("check_floorplan: the DEF holds no components or pins")
    if not args.spares_only:
        settings = json.load(open(args.settings))
        plan = json.load(open(args.plan))
        chains = read_chains(args.chains)
        faults = check(design, plan, settings, chains, sizes, layers)
    else:
        faults = []
    for text in faults:
        print(f"FAIL {text}")

    extra = args.spares or args.port_buffer_reach is not None or args.spare_map
    used = {line.split()[0] for line in open(args.used_spares) if line.strip()} if args.used_spares else set()
    if extra:
        sites, pins = spare_plan.lef_details(lefs)
        spare_plan.add_row_heights(design, sites)
        context = spare_plan.Context(design, sizes, pins)
    if args.spares:
        if os.path.realpath(args.spares) == os.path.realpath(args.def_file):
            reference = design
        else:
            reference = read_def(args.spares)
            spare_plan.add_row_heights(reference, sites)
        spares_plan = spare_plan.plan(reference, sizes)
        spare_faults, figures = spare_plan.check_spares(design, reference, spares_plan, sizes, context, used)
        report_spares(spares_plan, figures)
        for text in spare_faults:
            print(f"FAIL {text}")
        faults += spare_faults
    if args.port_buffer_reach is not None:
        port_faults, distances = spare_plan.check_port_buffers(design, sizes, args.port_buffer_reach, context)
        if distances:
            port = max(distances, key=lambda p: distances[p][0])
            print(f"port buffers: {len(distances)} data ports on buffers, the farthest {port} "
                  f"{distances[port][0]:.3f} um from {distances[port][1]} (reach {args.port_buffer_reach} um, "
                  f"from the pin's centre held in the core to the buffer's origin)")
        for text in port_faults:
            print(f"FAIL {text}")
        faults += port_faults
    if args.spare_map:
        spare_plan.write_map(args.spare_map, design, args.def_file, used)
        print(f"spare map: {args.spare_map}")
    if not args.self_test:
        cells = sum(1 for c in design["components"].values() if not c["master"].startswith("TAPCELL"))
        print(f"check_floorplan: {cells} cells and macros, {len(design['pins'])} pins, "
              f"{'-' if args.spares_only else len(chains)} chains, {len(faults)} faults")
        sys.exit(1 if faults else 0)

    missed = []

    def tell(what, found, known=()):
        # a fault of the real inputs does not count as caught
        found = [text for text in found if text not in known]
        print(f"self-test {what}: {'caught' if found else 'MISSED'}{': ' + found[0] if found else ''}")
        if not found:
            missed.append(what)

    if not args.spares_only:
        for what, d, p, c in damage(design, plan, chains):
            tell(what, check(d, p, settings, c, sizes, layers))
    if args.spares:
        for what, d in damage_spares(design, spares_plan, context):
            tell(what, spare_plan.check_spares(d, reference, spares_plan, sizes, context)[0], spare_faults)
    if args.port_buffer_reach is not None and distances:
        for what, d in damage_port_buffers(design, distances):
            tell(what, spare_plan.check_port_buffers(d, sizes, args.port_buffer_reach, context)[0], port_faults)
    if extra:
        # the nearest-spare search against every pair, on the placed cells or the row samples
        points = context.cells if len(context.cells[0]) or not args.spares else spares_plan["samples"]
        found, _ = spare_plan.spare_sets(design)
        boxes = [spare_plan.cell_box(design["components"][n], sizes, design["units"]) for cells in found.values()
                 for n in cells.values() if design["components"][n].get("status") not in (None, "UNPLACED")]
        cx = numpy.array([(b[0] + b[2]) / 2.0 for b in boxes])
        cy = numpy.array([(b[1] + b[3]) / 2.0 for b in boxes])
        fast, slow = spare_plan.nearest(*points, cx, cy), spare_plan.nearest_brute(*points, cx, cy)
        if numpy.array_equal(fast, slow):
            print(f"self-test nearest spare search: agrees with every pair on {len(fast)} points")
        else:
            print(f"self-test nearest spare search: DIFFERS by up to {numpy.abs(fast - slow).max()} from every pair")
            missed.append("nearest spare search")
    if faults or missed:
        sys.exit(f"check_floorplan self-test: {len(faults)} faults on the real inputs, missed {missed}")
    print("check_floorplan self-test: every fault was caught")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds a placed rdr to its floorplan and scan targets."""
import argparse
import copy
import json
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_RULES = [
    ("north", r"^(desc|patch)_"),
    ("west", r"^fh_in_"),
    ("east", r"^fh_out_"),
    ("south", r"^(refined_|reg_|clk$|rst_n$|cfg_clk$|cfg_rst_n$|test_mode$|scan_en$|scan_in\[|scan_out\[)"),
]
TAP_REACH_UM = 30.0
PLACED_GROWTH = 0.06
MAX_SCAN_EN_FANOUT = 64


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
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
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
    return {"die": die, "components": components, "pins": pins, "rows": rows, "nets": nets}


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
        if (master.startswith("SDFH") and pin == "QN") or (master.startswith(("BUF", "INV", "HB")) and pin == "Y"):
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
        inverting = components[inst]["master"].startswith("INV")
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
    print(f"utilization: starting {plan['utilization']:.3f}, now {placed:.3f} (cells without fill and taps, and macros)")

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
        if max(lengths) - min(lengths) > 1:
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--self-test", action="store_true",
                        help="damage the inputs one way at a time and fail unless each is caught")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + \
        [os.path.join(platform, "fakeram_256x64.lef")]
    for path in [args.settings, args.plan, args.def_file, args.chains] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    settings = json.load(open(args.settings))
    plan = json.load(open(args.plan))
    design = read_def(args.def_file)
    chains = read_chains(args.chains)
    sizes = lef_sizes(lefs)
    layers = args.signal_layers.split("-")
    if not design["components"] or not design["pins"]:
        sys.exit("check_floorplan: the DEF holds no components or pins")

    faults = check(design, plan, settings, chains, sizes, layers)
    for text in faults:
        print(f"FAIL {text}")
    if not args.self_test:
        cells = sum(1 for c in design["components"].values() if not c["master"].startswith("TAPCELL"))
        print(f"check_floorplan: {cells} cells and macros, {len(design['pins'])} pins, {len(chains)} chains, "
              f"{len(faults)} faults")
        sys.exit(1 if faults else 0)

    missed = []
    for what, d, p, c in damage(design, plan, chains):
        found = check(d, p, settings, c, sizes, layers)
        print(f"self-test {what}: {'caught' if found else 'MISSED'}{': ' + found[0] if found else ''}")
        if not found:
            missed.append(what)
    if faults or missed:
        sys.exit(f"check_floorplan self-test: {len(faults)} faults on the real inputs, missed {missed}")
    print("check_floorplan self-test: every fault was caught")


if __name__ == "__main__":
    main()

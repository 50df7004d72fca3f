#!/usr/bin/env python3
"""Write doc/pins.rst, the pin table of the integration notes.

The pin plan is made by flow/floorplan.py from flow/floorplan.json and the
synthesized netlist, which is not committed. The table is therefore read from
the layout given as an argument (the LEF abstract, or a DEF), and says which
file it came from. Before it is written, every pin is held to the committed
plan: the edge that flow/floorplan.py gives its port, the layer that
flow/floorplan.json gives that edge, a track of that layer, the outer end on
the die edge, the die size of the frozen outline, the fronthaul bits at equal
heights on the west and east edges, and the M9 supply straps of the grid
settings. With --plan, each pin must also sit where the flow's plan.json put
it. Any departure stops the script with exit status 1 and no table.

--check compares a fresh table with the committed one. --self-test damages
the layout and the settings in several ways, runs the script on each damaged
copy, and fails unless every one of them is rejected and the undamaged input
passes.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "flow"))
import floorplan  # noqa: E402  the flow's own pin rules and track grids

TARGET = os.path.join("doc", "pins.rst")
SETTINGS = os.path.join("flow", "floorplan.json")
NM = floorplan.NM
TRACKS = {
    "M5": (floorplan.M5_PITCH, floorplan.M5_OFFSET),
    "M6": (floorplan.M6_PITCH, floorplan.M6_OFFSET),
    "M4": (floorplan.M4_PITCH, floorplan.M4_OFFSET),
}
EDGES = ["north", "south", "west", "east"]
ALONG = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}


class Fault(Exception):
    pass


def nm(text):
    return int(round(float(text) * NM))


def um(value):
    return f"{value / NM:.3f}"


def read_lef(path):
    """Die size and pins of the one MACRO of a LEF abstract, in nm."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    die = (nm(size.group(1)), nm(size.group(2)))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(nm(v) for v in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else "?",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def read_def(path):
    """Die size and pins of a DEF, in nm."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = NM / units
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(round(int(v) * scale)) for v in area.groups())
    if (x0, y0) != (0, 0):
        raise Fault(f"{path}: the die does not start at the origin")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.S | re.M):
        name, rest = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            raise Fault(f"{path}: pin {name} is not placed")
        if place.group(3) != "N":
            raise Fault(f"{path}: pin {name} has orientation {place.group(3)}, which this script does not read")
        px, py = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            box = [int(v) for v in layer.groups()[1:]]
            shapes.append((layer.group(1), tuple(int(round(v * scale)) for v in
                                                  (px + box[0], py + box[1], px + box[2], py + box[3]))))
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins[name] = {"direction": direction.group(1) if direction else "?",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (x1, y1), pins


def read_layout(path):
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    raise Fault(f"{path}: give a .lef or a .def")


def split_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_digest(die, pins):
    lines = [f"die {die[0]} {die[1]}"]
    for name in sorted(pins):
        for layer, box in sorted(pins[name]["shapes"]):
            lines.append(f"{name} {pins[name]['direction']} {layer} {' '.join(map(str, box))}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def signal_pins(die, pins, settings):
    """Each signal pin as (name, edge, layer, centre along the edge, box),
    held to the plan's edge, layer, track and die edge."""
    width, height = die
    faults = []
    placed = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port, _ = split_bit(name)
        edge = floorplan.edge_of(port)
        if edge is None:
            faults.append(f"{name}: flow/floorplan.py gives its port no edge")
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes, not one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        planned = settings["pin_layers"][edge][0]
        if layer != planned:
            faults.append(f"{name}: on {layer}, but the plan puts the {edge} edge on {planned}")
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            faults.append(f"{name}: shape ({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)}) leaves the die")
        touches = {"north": y1 == height, "south": y0 == 0, "west": x0 == 0, "east": x1 == width}
        if not touches[edge]:
            faults.append(f"{name}: its outer end is not on the {edge} edge of the die")
        centre = (x0 + x1) // 2 if edge in ("north", "south") else (y0 + y1) // 2
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            faults.append(f"{name}: centre falls between database units")
        pitch, offset = TRACKS.get(layer, (None, None))
        if pitch is None:
            faults.append(f"{name}: no track grid known for {layer}")
        elif (centre - offset) % pitch:
            faults.append(f"{name}: centre {um(centre)} um is off the {layer} tracks "
                          f"({um(pitch)} um pitch, {um(offset)} um offset)")
        placed.append((name, edge, layer, centre, (x0, y0, x1, y1)))
    seen = {}
    for name, edge, layer, centre, box in placed:
        key = (edge, centre)
        if key in seen:
            faults.append(f"{name}: at the same place on the {edge} edge as {seen[key]}")
        seen[key] = name
    return placed, faults


def check_die(die, settings):
    core_w, core_h = (floorplan.um(v) for v in settings["frozen_core_um"])
    margin = floorplan.um(settings["core_margin_um"])
    planned = (core_w + 2 * margin, core_h + 2 * margin)
    if tuple(die) != planned:
        return [f"die {um(die[0])} x {um(die[1])} um, but the frozen outline and margin give "
                f"{um(planned[0])} x {um(planned[1])} um"]
    return []


def check_fronthaul(placed):
    west = {name[len("fh_in_"):]: centre for name, edge, _, centre, _ in placed if edge == "west"}
    east = {name[len("fh_out_"):]: centre for name, edge, _, centre, _ in placed if edge == "east"}
    faults = []
    if set(west) != set(east):
        faults.append(f"fronthaul bits differ between the edges: west only {sorted(set(west) - set(east))[:4]}, "
                      f"east only {sorted(set(east) - set(west))[:4]}")
    for bit in sorted(set(west) & set(east)):
        if west[bit] != east[bit]:
            faults.append(f"fh_in_{bit} at y {um(west[bit])} um, but fh_out_{bit} at {um(east[bit])} um")
    return faults, west, east


def supply_straps(die, pins, settings):
    """The M9 straps of each supply net, held to the grid settings."""
    mesh = settings["pdn"]["mesh_m9"]
    pitch, width = floorplan.um(mesh["pitch"]), floorplan.um(mesh["width"])
    spacing = floorplan.um(mesh["spacing"])
    first = floorplan.um(settings["core_margin_um"]) + floorplan.um(mesh["offset"])
    faults = []
    straps = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = sorted(box for layer, box in pin["shapes"] if layer == "M9")
        if len(boxes) != len(pin["shapes"]):
            faults.append(f"{name}: shapes off M9")
        if not boxes:
            faults.append(f"{name}: no M9 strap")
            continue
        for box in boxes:
            if box[2] - box[0] != width:
                faults.append(f"{name}: strap at x {um(box[0])} um is {um(box[2] - box[0])} um wide, not {um(width)}")
        centres = [(box[0] + box[2]) // 2 for box in boxes]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if steps - {pitch}:
            faults.append(f"{name}: straps {sorted(steps)} nm apart, not {pitch}")
        straps[name] = {"use": pin["use"], "centres": centres, "width": boxes[0][2] - boxes[0][0],
                        "y": (min(b[1] for b in boxes), max(b[3] for b in boxes))}
    uses = {s["use"] for s in straps.values()}
    if uses != {"POWER", "GROUND"}:
        faults.append(f"supply pins of kinds {sorted(uses)}, not one power and one ground")
        return straps, faults
    lowest = min(s["centres"][0] for s in straps.values())
    if (lowest - first) % pitch:
        faults.append(f"the first M9 strap is at x {um(lowest)} um, off the grid's {um(first)} um + n x {um(pitch)} um")
    ordered = sorted(straps.values(), key=lambda s: s["centres"][0])
    gap = ordered[1]["centres"][0] - ordered[0]["centres"][0] - width
    if gap != spacing:
        faults.append(f"VDD and VSS straps are {um(gap)} um apart, not the grid's {um(spacing)} um")
    return straps, faults


def check_plan(placed, plan_path):
    plan = json.load(open(plan_path))["pins"]
    faults = []
    names = {name for name, *_ in placed}
    for bit in sorted(set(plan) - names):
        faults.append(f"{bit}: in {plan_path} but not in the layout")
    for bit in sorted(names - set(plan)):
        faults.append(f"{bit}: in the layout but not in {plan_path}")
    for name, edge, layer, centre, box in placed:
        if name not in plan:
            continue
        p_edge, p_layer, p_x, p_y = plan[name]
        p_centre = floorplan.um(p_x if edge in ("north", "south") else p_y)
        if (p_edge, p_layer, p_centre) != (edge, layer, centre):
            faults.append(f"{name}: {edge} {layer} {um(centre)} in the layout, "
                          f"{p_edge} {p_layer} {um(p_centre)} in {plan_path}")
    return faults


def family(name):
    port, index = split_bit(name)
    return "scan" if port in ("scan_in", "scan_out") else port


def runs(edge_pins):
    """Consecutive pins of one port (scan_in and scan_out together) at one pitch."""
    groups = []
    for pin in edge_pins:
        name, centre = pin
        if groups:
            group = groups[-1]
            step = centre - group["pins"][-1][1]
            if family(name) == group["family"] and (group["pitch"] is None or step == group["pitch"]):
                group["pitch"] = step
                group["pins"].append(pin)
                continue
        groups.append({"family": family(name), "pitch": None, "pins": [pin]})
    return groups


def describe(group):
    names = [name for name, _ in group["pins"]]
    if len(names) == 1:
        return f"``{names[0]}``"
    parsed = [split_bit(name) for name in names]
    ports = []
    for port, _ in parsed:
        if port not in ports:
            ports.append(port)
    if len(ports) == 1 and all(b[1] - a[1] == 1 for a, b in zip(parsed, parsed[1:])):
        return f"``{names[0]}`` to ``{names[-1]}``"
    if len(ports) == 2 and len(names) % 2 == 0:
        first, second = ports
        pairs = list(zip(parsed[0::2], parsed[1::2]))
        if all(a[0] == first and b[0] == second and a[1] == b[1] for a, b in pairs) \
                and all(q[0][1] - p[0][1] == 1 for p, q in zip(pairs, pairs[1:])):
            low, high = pairs[0][0][1], pairs[-1][0][1]
            return (f"``{first}[i]``, ``{second}[i]`` in turn, i = {low} to {high} "
                    f"(``{names[0]}`` first)")
    return ", ".join(f"``{name}``" for name in names)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    lines.append("")
    return lines


def segments(edge_pins):
    """Runs of pins at one constant step; a pin whose steps to both neighbours
    differ from every other step around it stands alone."""
    steps = [b[1] - a[1] for a, b in zip(edge_pins, edge_pins[1:])]
    linked = [False] * len(steps)
    for index, step in enumerate(steps):
        before = steps[index - 1] if index > 0 else None
        after = steps[index + 1] if index + 1 < len(steps) else None
        linked[index] = step in (before, after) or len(steps) == 1
    groups = [[edge_pins[0]]] if edge_pins else []
    for index, pin in enumerate(edge_pins[1:]):
        if linked[index]:
            groups[-1].append(pin)
        else:
            groups.append([pin])
    return groups


def render(source, die, pins, placed, west, straps, plan_path):
    by_edge = {edge: sorted(((name, centre) for name, e, _, centre, _ in placed if e == edge),
                            key=lambda pin: pin[1]) for edge in EDGES}
    layer_of = {edge: layer for _, edge, layer, _, _ in placed}
    signal = len(placed)
    intro = (f"The tables below are made by ``scripts/gen_pin_table.py`` from ``{source}``"
             f" ({signal} signal pins and {len(straps)} supply pins, die {um(die[0])} um by {um(die[1])} um)."
             " Before writing them, the script holds every pin to the committed plan: the edge that"
             " ``flow/floorplan.py`` gives its port, the layer that ``flow/floorplan.json`` gives"
             " that edge, a track of that layer, its outer end on the die edge, the frozen outline,"
             " the equal heights of the fronthaul bits, and the M9 straps of the grid settings"
             + (f"; each pin also sits where the flow's ``{plan_path}`` placed it." if plan_path else "."))
    lines = [
        ".. Generated by scripts/gen_pin_table.py; do not edit this file.",
        "   Remake it with `make pin-table`, and compare it with the layout with",
        "   `make pin-table-check` (the script's --check and --self-test).",
        f"   Source: {source}",
        f"   Pin digest: sha256 {pin_digest(die, pins)}",
        "",
    ] + textwrap.wrap(intro, 78) + [""] + textwrap.wrap(
        "Positions are pin centres in um from the block's origin, its lower left corner: x on the"
        " north and south edges, y on the west and east edges.", 78) + [""]
    rows = []
    for edge in EDGES:
        for segment in segments(by_edge[edge]):
            pitch = um(segment[1][1] - segment[0][1]) if len(segment) > 1 else ""
            rows.append([edge.capitalize(), layer_of[edge], str(len(segment)), um(segment[0][1]),
                         um(segment[-1][1]) if len(segment) > 1 else "", pitch])
    lines += list_table("Signal pins by edge, in runs of one pitch",
                        ["Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)"], rows)
    shapes = {}
    for name, edge, layer, centre, box in placed:
        shapes.setdefault(layer, set()).add((box[2] - box[0], box[3] - box[1]))
    rows = [[layer, ", ".join(f"{um(w)} x {um(h)}" for w, h in sorted(sizes)),
             ", ".join(edge for edge in EDGES if layer_of.get(edge) == layer)]
            for layer, sizes in sorted(shapes.items())]
    lines += list_table("Pin shapes, each with its outer end on the die edge",
                        ["Layer", "Width x height (um)", "Edges"], rows)
    rows = []
    for edge in EDGES:
        for number, group in enumerate(runs(by_edge[edge])):
            first, last = group["pins"][0][1], group["pins"][-1][1]
            single = len(group["pins"]) == 1
            rows.append([f"{edge.capitalize()} ({layer_of[edge]}), {ALONG[edge]}" if number == 0 else "",
                         describe(group), str(len(group["pins"])), um(first), "" if single else um(last),
                         "" if single else um(group["pitch"])])
    lines += list_table("Pin order along each edge", ["Edge", "Pins", "Count", "First (um)", "Last (um)",
                                                      "Pitch (um)"], rows, [20, 40, 8, 11, 11, 10])
    rows = []
    bits = sorted(west, key=lambda bit: west[bit])
    group = []
    for bit in bits + [None]:
        if group and (bit is None or split_bit(bit)[0] != split_bit(group[-1])[0]
                      or (len(group) > 1 and west[bit] - west[group[-1]] != west[group[1]] - west[group[0]])):
            if len(group) == 1:
                pair = f"``fh_in_{group[0]}``, ``fh_out_{group[0]}``"
            else:
                pair = (f"``fh_in_{group[0]}`` to ``fh_in_{group[-1]}``, "
                        f"``fh_out_{group[0]}`` to ``fh_out_{group[-1]}``")
            pitch = um(west[group[1]] - west[group[0]]) if len(group) > 1 else ""
            rows.append([pair, str(len(group)), um(west[group[0]]), um(west[group[-1]]) if len(group) > 1 else "",
                         pitch, "0.000"])
            group = []
        if bit is not None:
            group.append(bit)
    lines += list_table("Fronthaul pass-through, west pin and east pin of each bit",
                        ["Bits, west and east", "Pairs", "First y (um)", "Last y (um)", "Pitch (um)",
                         "Height difference (um)"], rows, [40, 8, 12, 12, 10, 18])
    lines += textwrap.wrap(f"Each of the {len(bits)} pairs lies on one {layer_of['west']} track from the west"
                           " edge to the east edge; the script stops on any pair that does not.", 78) + [""]
    rows = []
    for name, strap in sorted(straps.items(), key=lambda item: item[1]["centres"][0]):
        centres = strap["centres"]
        rows.append([f"``{name}``", strap["use"].lower(), "M9", str(len(centres)), um(strap["width"]),
                     um(centres[0]), um(centres[-1]),
                     um(centres[1] - centres[0]) if len(centres) > 1 else "",
                     f"{um(strap['y'][0])} to {um(strap['y'][1])}"])
    lines += list_table("Supply pins, vertical straps", ["Pin", "Use", "Layer", "Straps", "Width (um)",
                                                         "First centre x (um)", "Last centre x (um)",
                                                         "Pitch (um)", "y (um)"], rows)
    return "\n".join(lines) + "\n"


def build(args):
    settings = json.load(open(args.settings))
    die, pins = read_layout(args.layout)
    faults = check_die(die, settings)
    placed, more = signal_pins(die, pins, settings)
    faults += more
    more, west, east = check_fronthaul(placed)
    faults += more
    straps, more = supply_straps(die, pins, settings)
    faults += more
    if args.plan:
        faults += check_plan(placed, args.plan)
    if faults:
        raise Fault("\n".join(faults))
    return render(args.layout, die, pins, placed, west, straps, args.plan)


def self_test(args):
    """Runs this script on damaged copies of the layout and the settings; each must fail."""
    scratch = tempfile.mkdtemp(prefix="gen_pin_table.", dir=args.scratch)
    try:
        text = open(args.layout).read()
        suffix = os.path.splitext(args.layout)[1]
        is_lef = suffix == ".lef"

        def moved(pin, dx, dy):
            # shift the one shape of a pin by dx, dy nm
            if is_lef:
                pattern = re.compile(r"(PIN %s\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)" % re.escape(pin), re.S)

                def shift(m):
                    x0, y0, x1, y1 = (nm(v) for v in m.groups()[1:])
                    return m.group(1) + " ".join(um(v) for v in (x0 + dx, y0 + dy, x1 + dx, y1 + dy))
            else:
                pattern = re.compile(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)" % re.escape(pin), re.S)

                def shift(m):
                    return f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}"
            damaged, count = pattern.subn(shift, text, count=1)
            if count != 1:
                raise Fault(f"self-test: pin {pin} not found in {args.layout}")
            return damaged

        def relayered(pin, layer):
            if is_lef:
                pattern = re.compile(r"(PIN %s\n.*?LAYER )(\w+)" % re.escape(pin), re.S)
            else:
                pattern = re.compile(r"(- %s \+ NET .*?\+ LAYER )(\w+)" % re.escape(pin), re.S)
            damaged, count = pattern.subn(lambda m: m.group(1) + layer, text, count=1)
            if count != 1:
                raise Fault(f"self-test: pin {pin} not found in {args.layout}")
            return damaged

        settings = json.load(open(args.settings))
        cases = [
            ("fh_out_data[17] one M6 track higher than fh_in_data[17]",
             moved("fh_out_data[17]", 0, floorplan.M6_PITCH), None, "fh_out_data[17] at"),
            ("desc_data[3] moved onto M6", relayered("desc_data[3]", "M6"), None, "desc_data[3]: on M6"),
            ("refined_ready moved off its M5 track by 12 nm", moved("refined_ready", 12, 0), None,
             "refined_ready: centre"),
            ("the plan puts the west edge on M5", None, dict(settings, pin_layers=dict(settings["pin_layers"], west=["M5"])),
             "but the plan puts the west edge on M5"),
            ("the plan's frozen core 0.432 um wider", None,
             dict(settings, frozen_core_um=[settings["frozen_core_um"][0] + 0.432, settings["frozen_core_um"][1]]),
             "but the frozen outline and margin give"),
        ]
        failures = []
        base = [sys.executable, os.path.abspath(__file__), "--out", os.path.join(scratch, "pins.rst")]
        if args.plan:
            base += ["--plan", args.plan]
        undamaged = subprocess.run(base + ["--layout", args.layout, "--settings", args.settings],
                                   capture_output=True, text=True)
        if undamaged.returncode != 0:
            failures.append(f"the undamaged input fails: {undamaged.stderr.strip()}")
        for index, (what, layout_text, settings_data, expected) in enumerate(cases):
            layout = args.layout
            if layout_text is not None:
                layout = os.path.join(scratch, f"damaged{index}{suffix}")
                open(layout, "w").write(layout_text)
            settings_path = args.settings
            if settings_data is not None:
                settings_path = os.path.join(scratch, f"damaged{index}.json")
                json.dump(settings_data, open(settings_path, "w"), indent=1)
            result = subprocess.run(base + ["--layout", layout, "--settings", settings_path],
                                    capture_output=True, text=True)
            said = result.stderr.strip().splitlines()
            if result.returncode == 1 and any(expected in line for line in said):
                print(f"self-test: {what}: rejected, as it should be")
                print(f"    {next(line for line in said if expected in line)}")
            else:
                failures.append(f"{what}: exit {result.returncode}, expected 1 with '{expected}'; said {said[:3]}")
        if failures:
            raise Fault("self-test failed:\n" + "\n".join(failures))
        print(f"self-test: {len(cases)} damaged inputs rejected, the undamaged input accepted")
    finally:
        shutil.rmtree(scratch, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", "--lef", "--def", dest="layout", required=True,
                        help="LEF abstract or DEF of the layout whose pins are tabled")
    parser.add_argument("--settings", default=SETTINGS, help="floorplan settings (default %(default)s)")
    parser.add_argument("--plan", help="the flow's plan.json; each pin must sit where it says")
    parser.add_argument("--out", default=TARGET, help="table to write (default %(default)s)")
    parser.add_argument("--check", action="store_true", help="fail if the committed table differs from a fresh one")
    parser.add_argument("--self-test", action="store_true", help="damaged inputs must be rejected")
    parser.add_argument("--scratch", default=None, help="folder for the self-test's damaged copies")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test(args)
            return 0
        text = build(args)
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"gen_pin_table: {error}", file=sys.stderr)
        return 1
    if args.check:
        try:
            current = open(args.out).read()
        except OSError as error:
            print(f"gen_pin_table: cannot read {args.out}: {error}", file=sys.stderr)
            return 1
        if current != text:
            print(f"gen_pin_table: {args.out} differs from a fresh table of {args.layout}; run make pin-table",
                  file=sys.stderr)
            return 1
        print(f"{args.out} matches the pins of {args.layout}")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out} from {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

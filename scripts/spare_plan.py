"""Spare cells and port buffers of a laid-out rdr, for check_floorplan.py.

The spare plan is worked out again here from the rule of flow/spares.tcl,
independently of it: the core (the rows' bounding box) is cut into tiles of
SPARE_TILE_UM from its lower left corner; a tile gets a set when at least a
quarter of its area within the core lies in rows; then, in tile order and
until none is left, a tile without a set whose rows hold a sample point
farther than SPARE_REACH_UM (Manhattan) from every set centre gets a set of
its own. Sample points lie on a row's centre line, the first half a site in,
then every 4 sites. The sets' centres come from the layout, as in the
floorplan stage. All of it is done in database units, as the stage does."""
import math
import re

import numpy

SPARE_TILE_UM = 17.28
SPARE_REACH_UM = 17.28
TIE_FANOUT = 8
# kind, master, count; the tie cells come last (flow/spares.tcl)
KINDS = [
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
    ("nand", "NAND2x1_ASAP7_75t_L", 2),
    ("nor", "NOR2x1_ASAP7_75t_L", 2),
    ("aoi", "AOI22x1_ASAP7_75t_L", 1),
    ("oai", "OAI22x1_ASAP7_75t_L", 1),
    ("xor", "XOR2x1_ASAP7_75t_L", 1),
    ("xnor", "XNOR2x1_ASAP7_75t_L", 1),
    ("ao", "AO22x1_ASAP7_75t_L", 1),
    ("hb", "HB1xp67_ASAP7_75t_L", 1),
    ("ff", "SDFHx1_ASAP7_75t_L", 1),
    ("tie", "TIELOx1_ASAP7_75t_L", 4),
]
CELLS = [(f"{kind}{n}", master) for kind, master, count in KINDS for n in range(count)]
SPARE_NAME = re.compile(r"^spare_x(\d+)y(\d+)_([a-z]+)(\d+)$")
# ports that are not data ports: clocks, test mode and scan enable
NOT_DATA_PORTS = ("clk", "cfg_clk", "test_mode", "scan_en")
PORT_BUFFER_MASTERS = ("BUF", "HB")
# cells left out of the spares' reach: macros, taps, fill, decaps, spares
OUT_OF_REACH = ("TAPCELL", "FILLER", "DECAP", "FILL")


def lef_details(paths):
    """Sites (name: width, height in um) and pin directions of the masters
    (master: {pin: INPUT or OUTPUT}, signal pins only)."""
    sites, pins = {}, {}
    for path in paths:
        site = macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "MACRO" and len(words) >= 2:
                macro, site, pin = words[1], None, None
                pins[macro] = {}
            elif site and words[0] == "SIZE" and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == site:
                site = None
    return sites, pins


def add_row_heights(design, sites):
    """Gives each row piece of a parsed DEF its top edge, from its site."""
    for row in design["row_segments"]:
        row["y1"] = row["y0"] + round(sites[row["site"]][1] * design["units"])


def core_of(design):
    """The core as the floorplan stage's database gives it: the rows'
    bounding box, in database units."""
    rows = design["row_segments"]
    return (min(r["x0"] for r in rows), min(r["y0"] for r in rows),
            max(r["x1"] for r in rows), max(r["y1"] for r in rows))


def dbu_size(sizes, master, units):
    width, height = sizes[master]
    return round(width * units), round(height * units)


def cell_box(component, sizes, units):
    width, height = dbu_size(sizes, component["master"], units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = round(component["x"] * units), round(component["y"] * units)
    return x, y, x + width, y + height


def spare_sets(design):
    """Spare cells of a layout by set: {set name: {cell id: component name}},
    and the spare_* names that are no set's cell."""
    sets, strays = {}, []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        col, row, kind, n = match.groups()
        sets.setdefault(f"x{int(col)}y{int(row)}", {})[f"{kind}{n}"] = name
    return sets, strays


def set_centre(design, cells, sizes):
    """A set's centre as flow/spares.tcl takes it: the mean of its cells'
    box centres, in database units."""
    units = design["units"]
    boxes = [cell_box(design["components"][name], sizes, units) for name in cells.values()
             if design["components"][name].get("status") != "UNPLACED"]
    if not boxes:
        return None
    return (sum((b[0] + b[2]) / 2.0 for b in boxes) / len(boxes),
            sum((b[1] + b[3]) / 2.0 for b in boxes) / len(boxes))


def samples(rows, site):
    """Sample points of row pieces (x0, x1, y0, y1): the centre line, half a
    site in, then every 4 sites."""
    xs, ys = [], []
    for x0, x1, y0, y1 in rows:
        y = (y0 + y1) / 2.0
        x = x0 + site / 2.0
        while x < x1:
            xs.append(x)
            ys.append(y)
            x += 4 * site
    return numpy.array(xs), numpy.array(ys)


def nearest(xs, ys, cx, cy):
    """Manhattan distance from each point to the nearest of the centres,
    exactly: the points are grouped by height (they lie on few row lines),
    and along each line the nearest centre on the left and on the right is
    found from running minima over the centres sorted by x."""
    if not len(cx):
        return numpy.full(len(xs), math.inf)
    order = numpy.argsort(cx, kind="stable")
    sx, sy = numpy.asarray(cx, float)[order], numpy.asarray(cy, float)[order]
    heights, line = numpy.unique(ys, return_inverse=True)
    dy = numpy.abs(heights[:, None] - sy[None, :])
    left = numpy.minimum.accumulate(dy - sx[None, :], axis=1)
    right = numpy.minimum.accumulate((dy + sx[None, :])[:, ::-1], axis=1)[:, ::-1]
    at = numpy.searchsorted(sx, xs, side="right")
    last = len(sx) - 1
    to_left = numpy.where(at > 0, xs + left[line, numpy.maximum(at - 1, 0)], math.inf)
    to_right = numpy.where(at <= last, -xs + right[line, numpy.minimum(at, last)], math.inf)
    return numpy.minimum(to_left, to_right)


def nearest_brute(xs, ys, cx, cy, chunk=2000):
    """The same by every pair, for the self-test of nearest()."""
    out = numpy.full(len(xs), math.inf)
    for start in range(0, len(xs), chunk):
        px, py = xs[start:start + chunk, None], ys[start:start + chunk, None]
        if len(cx):
            out[start:start + chunk] = (numpy.abs(px - cx[None, :]) + numpy.abs(py - cy[None, :])).min(axis=1)
    return out


def plan(reference, sizes):
    """The planned sets of a layout from its rows and the set centres found
    in it. Returns the plan: tile size, core, the sets in the order the rule
    gives them (name, col, row, centre, how: area or reach, and whether the
    centre was taken from the layout), and every row sample point."""
    units = reference["units"]
    core = core_of(reference)
    tile = round(SPARE_TILE_UM * units)
    reach = round(SPARE_REACH_UM * units)
    site = reference["row_segments"][0]["step"]
    columns = math.ceil((core[2] - core[0]) / tile)
    tile_rows = math.ceil((core[3] - core[1]) / tile)
    found, _ = spare_sets(reference)

    tiles = {}
    for row in range(tile_rows):
        for col in range(columns):
            tx0, ty0 = core[0] + col * tile, core[1] + row * tile
            tx1, ty1 = min(tx0 + tile, core[2]), min(ty0 + tile, core[3])
            area = sx = sy = 0.0
            pieces = []
            for seg in reference["row_segments"]:
                ox0, ox1 = max(seg["x0"], tx0), min(seg["x1"], tx1)
                if ox1 <= ox0 or seg["y0"] < ty0 or seg["y1"] > ty1:
                    continue
                a = float(ox1 - ox0) * (seg["y1"] - seg["y0"])
                area += a
                sx += a * (ox0 + ox1) / 2.0
                sy += a * (seg["y0"] + seg["y1"]) / 2.0
                pieces.append((ox0, ox1, seg["y0"], seg["y1"]))
            full = float(tx1 - tx0) * (ty1 - ty0)
            share = area / full if area else 0.0
            centroid = (sx / area, sy / area) if area else None
            tiles[(col, row)] = {"share": share, "centroid": centroid, "rows": pieces,
                                 "box": (tx0, ty0, tx1, ty1), "samples": samples(pieces, site)}

    sets = []

    def add(col, row, how):
        name = f"x{col}y{row}"
        centre = set_centre(reference, found[name], sizes) if name in found else None
        sets.append({"name": name, "col": col, "row": row, "how": how, "from_layout": centre is not None,
                     "centre": centre or tiles[(col, row)]["centroid"], "box": tiles[(col, row)]["box"]})

    for (col, row), entry in tiles.items():
        if entry["share"] >= 0.25:
            add(col, row, "area")
    added = True
    while added:
        added = False
        for (col, row), entry in tiles.items():
            if entry["share"] >= 0.25 or not entry["rows"]:
                continue
            if any(s["name"] == f"x{col}y{row}" for s in sets):
                continue
            cx = numpy.array([s["centre"][0] for s in sets])
            cy = numpy.array([s["centre"][1] for s in sets])
            xs, ys = entry["samples"]
            if len(xs) and nearest(xs, ys, cx, cy).max() > reach:
                add(col, row, "reach")
                added = True
    # the bound on the reach of the spares: the farthest row sample point from
    # its nearest set centre, and half a set's width (its cells side by side)
    xs = numpy.concatenate([t["samples"][0] for t in tiles.values()])
    ys = numpy.concatenate([t["samples"][1] for t in tiles.values()])
    cx = numpy.array([s["centre"][0] for s in sets])
    cy = numpy.array([s["centre"][1] for s in sets])
    farthest = float(nearest(xs, ys, cx, cy).max()) if len(xs) else 0.0
    widths = [sum(dbu_size(sizes, reference["components"][n]["master"], units)[0] for n in found[s["name"]].values())
              for s in sets if len(found.get(s["name"], {})) == len(CELLS)]
    width = max(widths) if widths else 0
    # half a set's width holds only while a set's two runs lie side by side
    # in one row or in two near ones; where the taps or a halo part them, a
    # spare lies farther from its set's centre, and that distance counts
    spread = 0.0
    for s in sets:
        for name in found.get(s["name"], {}).values():
            box = cell_box(reference["components"][name], sizes, units)
            spread = max(spread, abs((box[0] + box[2]) / 2.0 - s["centre"][0]) +
                         abs((box[1] + box[3]) / 2.0 - s["centre"][1]))
    # a placed cell's centre lies on a row's centre line, within one sample
    # step (4 sites) of a sample point
    step = 4 * site
    return {"units": units, "core": core, "tile": tile, "reach": reach, "site": site,
            "columns": columns, "tile_rows": tile_rows, "sets": sets, "found": found, "samples": (xs, ys),
            "sample_reach": farthest, "set_width": width, "spread": spread, "step": step,
            "bound": farthest + max(width / 2.0, spread) + step}


class Context:
    """What the spare and port checks take from a layout that their self-test
    damage leaves alone: the placed standard cells' centres, the nets of the
    clock trees and of the scan enable tree, and the master pins' directions.
    Built once for the real layout and handed to the checks of its damaged
    copies."""

    def __init__(self, design, sizes, pins):
        self.pins = pins
        self.cache = (None, None)
        units = design["units"]
        xs, ys = [], []
        for name, c in design["components"].items():
            if c.get("status") in (None, "UNPLACED") or name.startswith("spare_"):
                continue
            master = c["master"]
            if master.startswith(OUT_OF_REACH) or master not in sizes or not master.endswith(
                    ("_L", "_R", "_SL", "_SRAM")):
                continue
            box = cell_box(c, sizes, units)
            xs.append((box[0] + box[2]) / 2.0)
            ys.append((box[1] + box[3]) / 2.0)
        self.cells = (numpy.array(xs), numpy.array(ys))
        self.outputs = {}
        for net, members in design["nets"].items():
            for member in members:
                if member[0] != "PIN" and self.direction(design, member) == "OUTPUT":
                    self.outputs.setdefault(member[0], []).append(net)
        self.clock_nets = self.tree(design, "clk", ("BUF", "INV", "HB", "ICG", "CKINV", "CLKBUF"))
        self.scan_en_nets = self.tree(design, "scan_en", ("BUF", "INV", "HB"))

    def spare_pins(self, design):
        """The spare cells' pins on nets ({(cell, pin): net}), those nets'
        pins, and whether the layout's flip-flops are stitched into chains;
        kept for the last nets looked at, which the self-test's damage of
        other parts shares."""
        if self.cache[0] is design["nets"]:
            return self.cache[1]
        pin_net, spare_nets, stitched = {}, {}, False
        for net, members in design["nets"].items():
            for member in members:
                if member[0].startswith("spare_"):
                    pin_net[member] = net
                    spare_nets[net] = members
                elif member[1] == "SI" and not stitched and member[0] != "PIN":
                    stitched = design["components"].get(member[0], {}).get("master", "").startswith("SDFH")
        self.cache = (design["nets"], (pin_net, spare_nets, stitched))
        return self.cache[1]

    def direction(self, design, member):
        master = design["components"].get(member[0], {}).get("master")
        return self.pins.get(master, {}).get(member[1])

    def tree(self, design, port, through):
        """The nets behind a port through buffers, inverters and clock gates."""
        nets = {net for net, members in design["nets"].items() if ("PIN", port) in members}
        frontier = list(nets)
        while frontier:
            following = []
            for net in frontier:
                for member in design["nets"][net]:
                    if member[0] == "PIN" or self.direction(design, member) != "INPUT":
                        continue
                    if design["components"].get(member[0], {}).get("master", "").startswith(through):
                        following += [n for n in self.outputs.get(member[0], []) if n not in nets]
            nets.update(following)
            frontier = following
        return nets


def check_spares(design, reference, spare_plan, sizes, context, used=()):
    """Holds a layout's spare cells to the plan and to the floorplan stage's
    layout (reference). Returns the faults and the figures: the bound, and
    each kind's reach. Spares that a metal-only fix has taken (used) are held
    to their places alone, not to their ties and open outputs."""
    faults = []
    units = design["units"]
    components = design["components"]
    found, strays = spare_sets(design)
    ref_found = spare_plan["found"]
    planned = {s["name"]: s for s in spare_plan["sets"]}
    for name in strays:
        faults.append(f"spare cell {name} is named outside the plan")
    for name in sorted(set(found) - set(planned)):
        faults.append(f"spare set {name} is not in the plan ({len(found[name])} cells)")
    for s in spare_plan["sets"]:
        if not s["from_layout"]:
            faults.append(f"spare set {s['name']} ({s['how']}) is missing from the floorplan layout")
    pin_net, spare_nets, stitched = context.spare_pins(design)
    known = dict(CELLS)
    for set_name, s in planned.items():
        cells = found.get(set_name, {})
        missing = [cid for cid, _ in CELLS if cid not in cells]
        extra = [cid for cid in cells if cid not in known]
        if missing:
            faults.append(f"spare set {set_name} lacks {len(missing)} of {len(CELLS)} cells: {' '.join(missing[:6])}")
        for cid in extra:
            faults.append(f"spare cell {cells[cid]} is no cell of a set")
        for cid, master in CELLS:
            name = cells.get(cid)
            if name is None:
                continue
            c = components[name]
            if c["master"] != master:
                faults.append(f"spare cell {name} is {c['master']}, not {master}")
            if c.get("status") != "FIXED":
                faults.append(f"spare cell {name} is {c.get('status')}, not FIXED")
                continue
            ref = reference["components"].get(name) if name in ref_found.get(set_name, {}).values() else None
            if ref is None:
                faults.append(f"spare cell {name} is not in the floorplan layout")
            elif (round(c["x"] * units), round(c["y"] * units), c["orient"]) != \
                    (round(ref["x"] * units), round(ref["y"] * units), ref["orient"]):
                faults.append(f"spare cell {name} at ({c['x']}, {c['y']}) {c['orient']}, not at its floorplan "
                              f"place ({ref['x']}, {ref['y']}) {ref['orient']}")
            box = cell_box(c, sizes, units) if c["master"] in sizes else None
            tx0, ty0, tx1, ty1 = s["box"]
            if box and (box[0] < tx0 or box[1] < ty0 or box[2] > tx1 or box[3] > ty1):
                faults.append(f"spare cell {name} lies outside its tile")

        # ties: each input of a gate, and the flip-flop's data, on a net driven
        # by one tie cell of the set alone, with at most TIE_FANOUT loads
        ties = {cells[cid] for cid, _ in CELLS if cid.startswith("tie") and cid in cells}

        def tied(name, pin):
            net = pin_net.get((name, pin))
            if net is None:
                return "open"
            members = spare_nets[net]
            drivers = [m for m in members if m[0] != "PIN" and context.direction(design, m) != "INPUT"]
            strangers = [m for m in members if m[0] == "PIN" or m[0] not in cells.values()]
            if len(drivers) != 1 or drivers[0][0] not in ties:
                return f"on {net}, driven by {' '.join(d[0] for d in drivers) or 'nothing'}, not one tie cell of the set"
            if strangers:
                return f"on {net} with {len(strangers)} pins outside the set"
            if len(members) - 1 > TIE_FANOUT:
                return f"on {net} with {len(members) - 1} loads, over {TIE_FANOUT}"
            return None

        for cid, master in CELLS:
            name = cells.get(cid)
            if name is None or cid.startswith("tie") or name in used:
                continue
            directions = context.pins.get(components[name]["master"], {})
            for pin, direction in sorted(directions.items()) if not cid.startswith("ff") else []:
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    problem = tied(name, pin)
                    if problem:
                        faults.append(f"spare gate {name} input {pin} is not tied low: {problem}")
                elif net is not None and len(spare_nets[net]) > 1:
                    faults.append(f"spare gate {name} output {pin} is connected ({net}, "
                                  f"{len(spare_nets[net]) - 1} other pins)")
            if cid.startswith("ff"):
                problem = tied(name, "D")
                if problem:
                    faults.append(f"spare flip-flop {name} D is not tied low: {problem}")
                clock = pin_net.get((name, "CLK"))
                if clock is None or clock not in context.clock_nets:
                    faults.append(f"spare flip-flop {name} CLK is on {clock or 'no net'}, not on the clk tree")
                enable = pin_net.get((name, "SE"))
                if enable is None or enable not in context.scan_en_nets:
                    faults.append(f"spare flip-flop {name} SE is on {enable or 'no net'}, not on scan_en")
                if stitched:
                    si = pin_net.get((name, "SI"))
                    if si is None or not any(m[0] == "PIN" or context.direction(design, m) == "OUTPUT"
                                             for m in spare_nets[si] if m != (name, "SI")):
                        faults.append(f"spare flip-flop {name} SI is on {si or 'no net'}, which nothing drives")
                    qn = pin_net.get((name, "QN"))
                    if qn is None or len(spare_nets[qn]) < 2:
                        faults.append(f"spare flip-flop {name} QN drives {qn or 'no net'}, nothing on a chain")

    # reach: each kind's farthest placed cell against the bound
    bound = spare_plan["bound"]
    figures = {"sample_reach": spare_plan["sample_reach"] / units, "set_width": spare_plan["set_width"] / units,
               "spread": spare_plan["spread"] / units, "step": spare_plan["step"] / units,
               "bound": bound / units, "kinds": {}}
    px, py = context.cells
    for kind, _, _ in KINDS if len(px) else []:
        points = [cell_box(components[name], sizes, units) for cells in found.values()
                  for cid, name in cells.items() if re.sub(r"\d+$", "", cid) == kind
                  and components[name].get("status") not in (None, "UNPLACED") and components[name]["master"] in sizes]
        kx = numpy.array([(b[0] + b[2]) / 2.0 for b in points])
        ky = numpy.array([(b[1] + b[3]) / 2.0 for b in points])
        figure = float(nearest(px, py, kx, ky).max())
        figures["kinds"][kind] = figure / units
        if figure > bound:
            faults.append(f"a placed cell lies {figure / units:.3f} um from the nearest spare {kind}, "
                          f"over the bound {bound / units:.3f} um")
    if not stitched:
        figures["unstitched"] = True
    return faults, figures


def check_port_buffers(design, sizes, reach_um, context):
    """Each data port's first (input) or last (output) buffer against its pin:
    the Manhattan distance from the buffer's origin to the pin's centre held
    inside the core less the buffer's size, the place flow/cts.tcl gives a
    moved buffer. Returns the faults and each port's distance in um."""
    faults = []
    units = design["units"]
    core = core_of(design)
    components = design["components"]
    port_net = {}
    for net, members in design["nets"].items():
        for member in members:
            if member[0] == "PIN":
                port_net[member[1]] = net
    distances = {}
    for port, pin in design["pins"].items():
        if port in NOT_DATA_PORTS or pin is None:
            continue
        direction = design["pin_directions"].get(port)
        net = port_net.get(port)
        members = [m for m in design["nets"].get(net, []) if m[0] != "PIN"]
        if direction == "INPUT":
            cells = [m for m in members if context.direction(design, m) == "INPUT"]
            if len(cells) != 1 or len(members) != 1:
                faults.append(f"input port {port} has {len(members)} cells on its net, not one buffer")
                continue
        else:
            cells = [m for m in members if context.direction(design, m) == "OUTPUT"]
            if len(cells) != 1:
                faults.append(f"output port {port} has {len(cells)} drivers, not one buffer")
                continue
        cell = components[cells[0][0]]
        if not cell["master"].startswith(PORT_BUFFER_MASTERS):
            faults.append(f"port {port} meets {cells[0][0]} ({cell['master']}), not a buffer")
            continue
        width, height = dbu_size(sizes, cell["master"], units)
        box = [round(v * units) for v in pin["box"]]
        x = min(max((box[0] + box[2]) // 2, core[0]), core[2] - width)
        y = min(max((box[1] + box[3]) // 2, core[1]), core[3] - height)
        distance = abs(round(cell["x"] * units) - x) + abs(round(cell["y"] * units) - y)
        distances[port] = (distance / units, cells[0][0])
        if distance / units > reach_um:
            faults.append(f"port {port} is {distance / units:.3f} um from its buffer {cells[0][0]}, over {reach_um} um")
    return faults, distances


def write_map(path, design, source, used=()):
    found, strays = spare_sets(design)
    with open(path, "w") as out:
        out.write(f"# spare cells of {source}: instance cell x_um y_um orientation"
                  f"{' use' if used else ''}\n")
        for name in sorted([n for cells in found.values() for n in cells.values()] + strays):
            c = design["components"][name]
            mark = (" used" if name in used else " free") if used else ""
            if c.get("status") in (None, "UNPLACED"):
                out.write(f"{name} {c['master']} - - -{mark}\n")
            else:
                out.write(f"{name} {c['master']} {c['x']:.3f} {c['y']:.3f} {c['orient']}{mark}\n")

#!/usr/bin/env python3
"""Draw a README picture of a placed and routed block from its DEF.

Shows the die and core outlines, the macros, a faint fill of the logic
cells by threshold flavour, the M8/M9 supply straps and the signal pins
grouped by interface. Signal routing is left out.
"""
import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

ORIENTS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
    "E": db.Trans.R270, "W": db.Trans.R90, "FE": db.Trans.M45, "FW": db.Trans.M135,
}
SWAPPED = ("E", "W", "FE", "FW")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
FLAVOUR = re.compile(r"_(SL|L|R)$")
STRAP_LAYERS = ("M8", "M9")

PIN_GROUPS = [
    ("links", ("desc_", "patch_")),
    ("refined", ("refined_",)),
    ("fronthaul", ("fh_in_", "fh_out_")),
    ("register", ("reg_",)),
    ("scan", ("scan_", "test_mode")),
    ("clocks/resets", ("clk", "cfg_clk", "rst_n", "cfg_rst_n")),
]

# display layers, drawn bottom first
STYLES = {
    "sparse L": dict(fill=0xdde6ef),
    "sparse R": dict(fill=0xf0e7d3),
    "sparse SL": dict(fill=0xf2d8dc),
    "sparse other": dict(fill=0xe8e8e8),
    "cell L": dict(fill=0xbccfe2),
    "cell R": dict(fill=0xe1d2ab),
    "cell SL": dict(fill=0xdea3ad),
    "cell other": dict(fill=0xc8c8c8),
    "memory fill": dict(fill=0xf0f0f0),
    "spare cells": dict(fill=0x000000),
    "M8 strap": dict(fill=0x4f8a5f),
    "M9 strap": dict(fill=0x62579a),
    "core": dict(frame=0x505050, width=2, line_style=2),
    "memory": dict(frame=0x111111, width=5),
    "die": dict(frame=0x000000, width=2),
    "links": dict(fill=0x1f77b4),
    "refined": dict(fill=0x2ca02c),
    "fronthaul": dict(fill=0xff7f0e),
    "register": dict(fill=0x9467bd),
    "scan": dict(fill=0x8c564b),
    "clocks/resets": dict(fill=0xd62728),
    "pin other": dict(fill=0x7f7f7f),
    "text": dict(fill=0x000000),
}
TILE = 1.08
SPARSE = 0.35


class PictureError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise PictureError(f"cannot read {path}: not a text file")


def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for number, line in enumerate(read_lines(path), 1):
            words = line.split()
            try:
                # a SITE line with a semicolon is a macro's site reference, not a site
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"] and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:2] == ["END", name]:
                    name = None
            except (ValueError, IndexError):
                raise PictureError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return sizes, classes


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(lines, section):
    statement = []
    for line in lines:
        if not statement and line.lstrip().startswith("END " + section):
            return
        statement.extend(tokens_of(line))
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def point(tokens, index, previous=(0, 0)):
    # a point is ( x y [ext] ), where * repeats the previous coordinate
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else 0
    return (x, y, extension), index + 1


def orient_box(box, orient, origin):
    return db.Trans(ORIENTS[orient], db.Vector(*origin)) * db.Box(*box)


def read_components(lines, design):
    for tokens in statements(lines, "COMPONENTS"):
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                index = tokens.index(keyword)
                (x, y, _), after = point(tokens, index + 1)
                design["components"].append((tokens[1], tokens[2], x, y, tokens[after]))
                break


def read_pins(lines, design):
    for tokens in statements(lines, "PINS"):
        name, supply, ports = tokens[1], False, [[[], None]]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "USE" and tokens[index + 1] in ("POWER", "GROUND"):
                supply = True
            elif word == "SPECIAL":
                supply = True
            elif word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif word == "LAYER":
                index = tokens.index("(", index)
                first, index = point(tokens, index)
                second, index = point(tokens, index)
                ports[-1][0].append((first[0], first[1], second[0], second[1]))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                where, index = point(tokens, index + 1)
                ports[-1][1] = (where[0], where[1], tokens[index])
            index += 1
        if supply:
            continue
        shapes = []
        for rectangles, placement in ports:
            if placement is None:
                continue
            x, y, orient = placement
            for rectangle in rectangles:
                shapes.append(orient_box(rectangle, orient, (x, y)))
        if shapes:
            bbox = db.Box()
            for shape in shapes:
                bbox += shape
            design["pins"].append((name, bbox))


def read_special_nets(lines, design):
    for tokens in statements(lines, "SPECIALNETS"):
        net, layer, width, previous = tokens[1], None, 0, None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and tokens[index + 1] != "+":
                if word == "SHIELD":
                    index += 1
                layer, width, previous = tokens[index + 1], int(tokens[index + 2]), None
                index += 3
                continue
            if word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if word == "+" and tokens[index + 1] == "RECT" and tokens[index + 2] in STRAP_LAYERS:
                first, after = point(tokens, index + 3)
                second, after = point(tokens, after)
                design["straps"].append(rect_strap(net, tokens[index + 2], first, second))
            if word == "+" and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                layer = None
            if word == "(" and layer in STRAP_LAYERS:
                current, index = point(tokens, index, previous or (0, 0))
                if previous and width > 0 and previous[:2] != current[:2]:
                    design["straps"].append((net, layer, previous, current, width))
                previous = current
                continue
            index += 1


def rect_strap(net, layer, first, second):
    # a strap drawn as a rectangle turns into its centre line
    left, right = sorted((first[0], second[0]))
    bottom, top = sorted((first[1], second[1]))
    if right - left >= top - bottom:
        middle = (bottom + top) // 2
        return net, layer, (left, middle, 0), (right, middle, 0), top - bottom
    middle = (left + right) // 2
    return net, layer, (middle, bottom, 0), (middle, top, 0), right - left


def read_def(path):
    try:
        return scan_def(path)
    except (ValueError, IndexError, KeyError) as error:
        raise PictureError(f"{path}: cannot parse the DEF ({type(error).__name__}: {error})")


def scan_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "straps": []}
    lines = read_lines(path)
    for line in lines:
        if line.lstrip().startswith("NETS "):
            # the signal routing is most of the file and none of the picture
            for line in lines:
                if line.lstrip().startswith("END NETS"):
                    break
            continue
        words = tokens_of(line)
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            design["rows"].append(words)
        elif keyword == "COMPONENTS":
            read_components(lines, design)
        elif keyword == "PINS":
            read_pins(lines, design)
        elif keyword == "SPECIALNETS":
            read_special_nets(lines, design)
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            break
    return design


def row_box(words, sizes, units):
    site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
    columns, rows, step_x, step_y = 1, 1, 0, 0
    if "DO" in words:
        columns, rows = int(words[words.index("DO") + 1]), int(words[words.index("DO") + 3])
    if "STEP" in words:
        step_x, step_y = int(words[words.index("STEP") + 1]), int(words[words.index("STEP") + 2])
    width, height = sizes.get(site, (step_x / units, step_y / units))
    if orient in SWAPPED:
        width, height = height, width
    width, height = round(width * units), round(height * units)
    return db.Box(x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height)


def pin_group(name):
    base = name.split("[")[0]
    for group, prefixes in PIN_GROUPS:
        for prefix in prefixes:
            exact = not prefix.endswith("_")
            if (exact and base == prefix) or (not exact and base.startswith(prefix)):
                return group
    return "pin other"


def pin_mark(bbox, die, reach, half):
    # blow each pin up to a bar that sticks out of its edge, else it is far below a pixel
    centre = bbox.center()
    gaps = {
        "W": centre.x - die.left,
        "E": die.right - centre.x,
        "S": centre.y - die.bottom,
        "N": die.top - centre.y,
    }
    edge = min(gaps, key=gaps.get)
    inside = reach // 4
    if edge == "W":
        return db.Box(die.left - reach, centre.y - half, die.left + inside, centre.y + half)
    if edge == "E":
        return db.Box(die.right - inside, centre.y - half, die.right + reach, centre.y + half)
    if edge == "S":
        return db.Box(centre.x - half, die.bottom - reach, centre.x + half, die.bottom + inside)
    return db.Box(centre.x - half, die.top - inside, centre.x + half, die.top + reach)


def build(design, sizes, classes):
    units = design["units"]
    die = design["die"]
    if die is None:
        raise PictureError("the DEF has no DIEAREA")
    if not design["components"]:
        raise PictureError("the DEF has no placed component")
    if not design["pins"]:
        raise PictureError("the DEF has no signal pin")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}
    regions = {name: db.Region() for name in STYLES}
    um = lambda value: round(value * units)

    # outlines
    regions["die"].insert(die)
    if design["rows"]:
        core = db.Box()
        for words in design["rows"]:
            core += row_box(words, sizes, units)
        regions["core"].insert(core)

    # macros and cells
    missing, memories, logic, tiles = set(), 0, 0, {}
    tile = um(TILE)
    for name, master, x, y, orient in design["components"]:
        kind = classes.get(master, "")
        if master.startswith(PHYSICAL) or kind.startswith(PHYSICAL_CLASSES):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        width, height = um(width), um(height)
        if kind.startswith(("BLOCK", "RING", "PAD")):
            box = db.Box(x, y, x + width, y + height)
            regions["memory"].insert(box)
            regions["memory fill"].insert(box)
            memories += 1
            continue
        # spare cells are drawn as themselves, a row and a half tall to be seen
        if name.startswith("spare_"):
            regions["spare cells"].insert(db.Box(x, y - height // 2, x + width, y + height + height // 2))
        flavour = FLAVOUR.search(master)
        key = ((x + width // 2) // tile, (y + height // 2) // tile)
        areas = tiles.setdefault(key, {})
        flavour = flavour.group(1) if flavour else "other"
        areas[flavour] = areas.get(flavour, 0) + width * height
        logic += 1
    if missing:
        listed = ", ".join(sorted(missing)[:5])
        raise PictureError(f"no LEF size for {len(missing)} masters, e.g. {listed}")
    if memories == 0:
        raise PictureError("the DEF places no memory macro (no component of a CLASS BLOCK master)")

    # cell density texture
    # each tile takes the flavour with the most cell area, and a pale tone when under SPARSE
    for (column, row), areas in tiles.items():
        flavour = max(areas, key=areas.get)
        density = sum(areas.values()) / tile ** 2
        box = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
        regions[("sparse " if density < SPARSE else "cell ") + flavour].insert(box & die)

    # supply straps
    line = um(0.4)
    for net, layer, start, end, width in design["straps"]:
        left, right = sorted((start[0], end[0]))
        bottom, top_y = sorted((start[1], end[1]))
        if bottom == top_y:
            box = db.Box(left, bottom - line // 2, right, bottom + line // 2)
        else:
            box = db.Box(left - line // 2, bottom, left + line // 2, top_y)
        regions[layer + " strap"].insert(box)

    # signal pins
    counts = {}
    for name, bbox in design["pins"]:
        group = pin_group(name)
        reach = um(5.0) if group in ("clocks/resets", "scan") else um(3.5)
        half = um(0.45) if group == "clocks/resets" else um(0.35)
        regions[group].insert(pin_mark(bbox, die, reach, half))
        counts[group] = counts.get(group, 0) + 1

    # legend
    items = ["die", "core", "memory", "cell L", "cell R", "cell SL", "M8 strap", "M9 strap"]
    items += ["spare cells"] if not regions["spare cells"].is_empty() else []
    items += [group for group, _ in PIN_GROUPS] + (["pin other"] if "pin other" in counts else [])
    labels = {"cell L": "LVT cells", "cell R": "RVT cells", "cell SL": "SLVT cells", "clocks/resets": "clk/rst"}
    generator = db.TextGenerator.default_generator()
    size, gap = um(3.4), um(1.2)
    texts = [generator.text(labels.get(item, item), layout.dbu, size / um(0.7)) for item in items]
    room = die.width() + um(10)
    columns = max(1, room // (size + 4 * gap + max(text.bbox().width() for text in texts)))
    pitch_x = room // columns
    pitch_y = um(5.5)
    origin_x, origin_y = die.left - um(5), die.bottom - um(12)
    for number, (item, text) in enumerate(zip(items, texts)):
        column, row = number % columns, number // columns
        x = origin_x + column * pitch_x
        y = origin_y - row * pitch_y - size
        if item.endswith("strap"):
            swatch = db.Box(x, y + size // 2 - line // 2, x + size, y + size // 2 + line // 2)
        else:
            swatch = db.Box(x, y, x + size, y + size)
        regions[item].insert(swatch)
        if item == "memory":
            regions["memory fill"].insert(swatch)
        regions["text"].insert(text.moved(x + size + gap, y))
    bottom = origin_y - (len(items) + columns - 1) // columns * pitch_y - um(1)
    frame = db.Box(die.left - um(6), bottom, die.right + um(6), die.top + um(6))

    for name, region in regions.items():
        top.shapes(layers[name]).insert(region if name in ("die", "core", "memory") else region.merged())
    return layout, frame, {"memories": memories, "logic cells": logic, "pins": counts,
                           "strap segments": len(design["straps"])}


def render(layout, frame, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, name in enumerate(STYLES):
        style = STYLES[name]
        node = lay.LayerPropertiesNode()
        node.source_layer, node.source_datatype = number + 1, 0
        node.name = name
        if "fill" in style:
            node.fill_color = node.frame_color = style["fill"]
            node.dither_pattern = 0
            node.width = 0
        else:
            node.frame_color = style["frame"]
            node.dither_pattern = 1
            node.width = style["width"]
            node.line_style = style.get("line_style", 0)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = frame.to_dtype(layout.dbu)
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
    return height


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=960, help="image width in pixels")
    args = parser.parse_args(argv)

    start = time.time()
    try:
        sizes, classes = read_lefs(args.lef)
        design = read_def(args.def_file)
        layout, frame, summary = build(design, sizes, classes)
    except PictureError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    try:
        height = render(layout, frame, args.output, args.width)
    except RuntimeError as error:
        print(f"layout_picture: cannot write {args.output}: {error}", file=sys.stderr)
        return 1
    pins = ", ".join(f"{group} {count}" for group, count in summary["pins"].items())
    print(f"{args.output}: {args.width}x{height} px, {summary['memories']} memories, "
          f"{summary['logic cells']} logic cells, {summary['strap segments']} strap segments, "
          f"pins {pins}, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

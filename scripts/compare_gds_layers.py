#!/usr/bin/env python3
"""Compares two GDS files layer by layer and lists the layers that differ.

Each layer and datatype is compared in the top cell by the XOR of its merged
shapes and by its texts, in every other cell by its exact shape set, and
through the top cell's instances, whose layers all count as changed where an
instance is added, removed or moved. The check fails where a layer that is
neither metal nor via differs, by the names of the technology's layer map
(M1 to M9, V0 to V9 and their label and pin purposes). --plant writes a copy
of the second GDS with one shape added on a base layer, for the self-test.
"""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(lyt):
    text = open(lyt).read()
    names = {}
    for entry in re.findall(r"'([^']+)'", text):
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        sys.exit(f"compare gds layers: no layer map in {lyt}")
    return names


def is_wiring(name):
    return bool(name) and re.match(r"^[MV]\d+(\.(LABEL|PIN))?$", name) is not None


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare gds layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shape_set(cell, index):
    return Counter(str(shape) for shape in cell.shapes(index).each())


def cell_layers(layout, cell, layers, memo):
    """Layers that a cell holds shapes on, itself or below."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = {key for key, index in layers.items() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), layers, memo)
    memo[cell.cell_index()] = found
    return found


def compare(first_path, second_path):
    first, first_top = read(first_path)
    second, second_top = read(second_path)
    first_layers = layer_map(first)
    second_layers = layer_map(second)
    differ = {}

    def mark(key, reason):
        differ.setdefault(key, reason)

    def top_shapes(top, layers, key):
        if key not in layers:
            return db.Region(), []
        shapes = top.shapes(layers[key])
        return db.Region(shapes), sorted(str(text) for text in db.Texts(shapes).each())

    for key in sorted(set(first_layers) | set(second_layers)):
        region_one, texts_one = top_shapes(first_top, first_layers, key)
        region_two, texts_two = top_shapes(second_top, second_layers, key)
        if not (region_one ^ region_two).is_empty():
            mark(key, "top cell shapes")
        elif texts_one != texts_two:
            mark(key, "top cell texts")

    def instances(layout, top):
        return Counter((layout.cell(inst.cell_index).name, str(inst.trans if not inst.is_complex() else inst.cplx_trans))
                       for inst in top.each_inst())

    first_instances = instances(first, first_top)
    second_instances = instances(second, second_top)
    changed = (first_instances - second_instances) + (second_instances - first_instances)
    first_memo, second_memo = {}, {}
    for (name, trans), count in changed.items():
        for layout, layers, memo in ((first, first_layers, first_memo), (second, second_layers, second_memo)):
            cell = layout.cell(name)
            if cell is not None:
                for key in cell_layers(layout, cell, layers, memo):
                    mark(key, f"instance {name} at {trans}")

    first_cells = {first.cell(index).name: first.cell(index) for index in range(first.cells())}
    second_cells = {second.cell(index).name: second.cell(index) for index in range(second.cells())}
    for name in sorted(set(first_cells) | set(second_cells)):
        if name in (first_top.name, second_top.name):
            continue
        one, two = first_cells.get(name), second_cells.get(name)
        if one is None or two is None:
            continue
        for key in sorted(set(first_layers) | set(second_layers)):
            set_one = shape_set(one, first_layers[key]) if key in first_layers else Counter()
            set_two = shape_set(two, second_layers[key]) if key in second_layers else Counter()
            if set_one != set_two:
                mark(key, f"cell {name}")
    return differ, sum(first_instances.values())


def plant(path, out, names):
    layout, top = read(path)
    key = next(key for key in sorted(names) if not is_wiring(names[key]) and names[key] not in ("DIEAREA",))
    index = layout.layer(db.LayerInfo(*key))
    box = top.bbox()
    centre = box.center()
    top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 54, centre.y + 54))
    layout.write(out)
    print(f"compare gds layers: {out} has one shape more on {names[key]} ({key[0]}/{key[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start's GDS")
    parser.add_argument("--after", required=True, help="the ECO's GDS")
    parser.add_argument("--lyt", required=True, help="technology with the layer map")
    parser.add_argument("--plant", help="write a copy of --after with one base layer shape more, and stop")
    parser.add_argument("--report", help="write the table of layers that differ")
    args = parser.parse_args()
    names = layer_names(args.lyt)
    if args.plant:
        plant(args.after, args.plant, names)
        return
    differ, instance_count = compare(args.start, args.after)
    lines = []
    bad = []
    for key in sorted(differ):
        name = names.get(key, "unnamed")
        kind = "metal or via" if is_wiring(names.get(key)) else "BASE"
        lines.append(f"{key[0]}/{key[1]} {name} {kind}: {differ[key]}")
        if kind == "BASE":
            bad.append(name)
    lines.append(f"compare gds layers: {len(differ)} layers differ, {len(bad)} of them base layers; "
                 f"{instance_count} top cell instances compared")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if bad:
        sys.exit(f"compare gds layers: base layers differ: {', '.join(bad)}")


if __name__ == "__main__":
    main()

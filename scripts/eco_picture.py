#!/usr/bin/env python3
"""Draws the cells that an ECO added or took over the picture of the released layout.

The picture is the README's (scripts/layout_picture.py) of the ECO's DEF,
with each added cell as a magenta square of 1.6 um, large enough to be seen at
the picture's scale, and their count in the legend.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as picture  # noqa: E402
import klayout.db as db  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="names of the added cells, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--legend", default="cells added by the ECO",
                        help="words after the count in the legend, e.g. spare cells taken by the ECO")
    args = parser.parse_args()

    names = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    picture.STYLES["added cell"] = dict(fill=0xc000c0)
    sizes, classes = picture.read_lefs(args.lef)
    design = picture.read_def(args.def_file)
    layout, frame, summary = picture.build(design, sizes, classes)
    units = design["units"]
    half = round(0.8 * units)
    marks = db.Region()
    found = 0
    for name, master, x, y, orient in design["components"]:
        if name.replace("\\", "") not in names:
            continue
        width, height = sizes[master]
        centre_x, centre_y = x + round(width * units / 2), y + round(height * units / 2)
        marks.insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
        found += 1
    if found != len(names):
        sys.exit(f"eco_picture: {len(names) - found} of the {len(names)} added cells are not in the DEF")
    top = layout.top_cell()
    layer = layout.layer(list(picture.STYLES).index("added cell") + 1, 0)
    top.shapes(layer).insert(marks.merged())
    text = db.TextGenerator.default_generator().text(f"{found} {args.legend}", layout.dbu,
                                                     round(3.4 * units) / round(0.7 * units))
    corner = frame.p1
    swatch = db.Box(corner.x + round(1 * units), corner.y - round(5 * units),
                    corner.x + round(4.4 * units), corner.y - round(1.6 * units))
    top.shapes(layer).insert(swatch)
    top.shapes(layout.layer(list(picture.STYLES).index("text") + 1, 0)).insert(
        text.moved(swatch.right + round(1.2 * units), swatch.bottom))
    frame = db.Box(frame.left, frame.bottom - round(6 * units), frame.right, frame.top)
    height = picture.render(layout, frame, args.output, args.width)
    print(f"{args.output}: {args.width}x{height} px, {found} added cells marked")


if __name__ == "__main__":
    main()

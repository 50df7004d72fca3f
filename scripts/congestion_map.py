#!/usr/bin/env python3
"""Picture and figures of a routing congestion heat map (CSV of gcells with
their usage in percent of capacity), with the memories of the floorplan plan
drawn in outline."""
import argparse
import json
import struct
import sys
import zlib

# usage in percent at which the colour scale turns, blue to green to yellow to red
SCALE = [(0, (20, 20, 60)), (50, (30, 120, 200)), (75, (60, 190, 90)), (90, (240, 220, 40)), (100, (230, 40, 30))]


def colour(value):
    if value >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if value < high:
            share = (max(value, low) - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = []
    for line in open(args.csv):
        if line.startswith("x0"):
            continue
        try:
            x0, y0, x1, y1, value = (float(v) for v in line.split(","))
        except ValueError:
            sys.exit(f"{args.csv}: unparsed line {line.strip()!r}")
        cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"{args.csv}: no gcells")
    plan = json.load(open(args.plan))
    die_w, die_h = plan["die_um"][2], plan["die_um"][3]
    width, height = int(die_w * args.scale) + 1, int(die_h * args.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale))):
            line = pixels[height - 1 - row]
            for column in range(int(x0 * args.scale), min(width, int(x1 * args.scale))):
                line[column] = rgb
    macro_w, macro_h = plan["macro_size_um"]
    for x, y, _ in plan["macros"].values():
        left, right = int(x * args.scale), int((x + macro_w) * args.scale)
        bottom, top = int(y * args.scale), int((y + macro_h) * args.scale)
        for column in range(left, right + 1):
            for row in (bottom, top):
                pixels[height - 1 - row][column] = (255, 255, 255)
        for row in range(bottom, top + 1):
            for column in (left, right):
                pixels[height - 1 - row][column] = (255, 255, 255)
    write_png(args.output, width, height, pixels)

    values = sorted(value for *_, value in cells)
    top = lambda share: values[int(len(values) * (1 - share))]
    over = sum(1 for value in values if value > 100)
    print(f"congestion map: {len(values)} gcells, top 1% at {top(0.01):.1f}%, top 5% at {top(0.05):.1f}%, "
          f"most {values[-1]:.1f}%, over 100%: {over}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count the cells of a gate netlist by threshold flavour and kind."""
import argparse
import collections
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count(path):
    text = open(path).read()
    masters = collections.Counter()
    spares = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        # spare cells serve no function until a fix takes them, so they are
        # counted apart from the design's cells
        if name.lstrip("\\").startswith("spare_"):
            spares[master] += 1
            continue
        masters[master] += 1
    flavours = collections.Counter()
    kinds = collections.Counter()
    physical = 0
    for master, number in masters.items():
        # fill and taps have no logic, so they stay out of the census
        if master.startswith(PHYSICAL):
            physical += number
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)]] += number
        else:
            flavours["macro"] += number
        if master.startswith(("DFF", "SDF")):
            kinds["flip-flops"] += number
        elif master.startswith("ICG"):
            kinds["clock gates"] += number
    cells = sum(number for flavour, number in flavours.items() if flavour != "macro")
    return {
        "cells": cells,
        "macros": flavours.get("macro", 0),
        "lvt": flavours.get("LVT", 0),
        "rvt": flavours.get("RVT", 0),
        "slvt": flavours.get("SLVT", 0),
        "slvt_share": round(flavours.get("SLVT", 0) / cells, 4) if cells else 0.0,
        "rvt_share": round(flavours.get("RVT", 0) / cells, 4) if cells else 0.0,
        "fill_and_taps": physical,
        "flip_flops": kinds.get("flip-flops", 0),
        "clock_gates": kinds.get("clock gates", 0),
        "spares": sum(spares.values()),
        "spare_flip_flops": sum(number for master, number in spares.items() if master.startswith("SDF")),
        "spare_lvt": sum(number for master, number in spares.items() if master.endswith("_ASAP7_75t_L")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--table", nargs="+", help="print these counts files as one table")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells")
    parser.add_argument("--min-rvt", type=float, help="fail below this share of RVT cells")
    parser.add_argument("--json", help="write the counts here")
    args = parser.parse_args()
    if args.table:
        print(f"{'lanes':>6} {'cells':>8} {'flops':>7} {'lvt':>7} {'rvt':>7} {'slvt':>7} {'slvt %':>7}")
        for path in args.table:
            row = json.load(open(path))
            lanes = os.path.basename(os.path.dirname(path))
            print(f"{lanes:>6} {row['cells']:>8} {row['flip_flops']:>7} {row['lvt']:>7} {row['rvt']:>7} "
                  f"{row['slvt']:>7} {100 * row['slvt_share']:>7.1f}")
        return
    if not args.netlist:
        parser.error("a netlist or --table is needed")
    result = count(args.netlist)
    if not result["cells"]:
        sys.exit(f"{args.netlist}: no cells found")
    print(" ".join(f"{key}={value}" for key, value in result.items()))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if args.max_slvt is not None and result["slvt_share"] > args.max_slvt:
        sys.exit(f"SLVT share {result['slvt_share']:.1%} is over {args.max_slvt:.0%}")
    if args.min_rvt is not None and result["rvt_share"] < args.min_rvt:
        sys.exit(f"RVT share {result['rvt_share']:.1%} is under {args.min_rvt:.0%}")


if __name__ == "__main__":
    main()

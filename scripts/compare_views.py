#!/usr/bin/env python3
"""Read the hand-off views back: the LEF's size and supply pins, an arc or a
constraint on every signal pin of each Liberty model, and the worst slack of
each port group through the model against the block's flat timing."""
import argparse
import json
import re
import sys

# constant in func mode, so a model of that mode has no arc on them
CONSTANT_PINS = {"test_mode", "scan_en"}


def lef_facts(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        return None, {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = sorted(set(re.findall(r"LAYER (\w+)", body)))
    return (float(size.group(1)), float(size.group(2))), supplies


def liberty_arcs(path):
    text = open(path).read()
    at = text.find('cell ("rdr")')
    if at < 0:
        return {}
    arcs = {}
    starts = [(m.start(), m.group(1), m.group(2)) for m in
              re.finditer(r'\n    (?:pin|bus)\s*\("?(\w+)"?\)\s*\{\s*\n\s*(?:bus_type : "?\w+"?;\s*)?direction : (\w+);',
                          text[at:])]
    for index, (start, name, direction) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text) - at
        body = text[at + start:at + end]
        types = sorted(set(re.findall(r"timing_type : (\w+);", body)))
        arcs[name] = (direction, types)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--pair", action="append", nargs=3, default=[], metavar=("CORNER", "MODEL", "FLAT"),
                        help="slack files of one corner through the model and flat")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    failures = []
    size, supplies = lef_facts(args.lef)
    print(f"LEF {args.lef}: size {size}, supply pins {supplies}")
    if size is None or abs(size[0] - args.die[0]) > 1e-6 or abs(size[1] - args.die[1]) > 1e-6:
        failures.append(f"LEF size {size} is not the die {tuple(args.die)}")
    if sorted(supplies) != ["VDD", "VSS"]:
        failures.append(f"LEF supply pins {sorted(supplies)}, not VDD and VSS")
    for name, layers in supplies.items():
        if layers != [args.supply_layer]:
            failures.append(f"LEF supply pin {name} on {layers}, not {args.supply_layer}")

    for path in args.liberty:
        arcs = liberty_arcs(path)
        signal = {name: entry for name, entry in arcs.items() if entry[0] in ("input", "output")}
        bare = sorted(name for name, (_, types) in signal.items() if not types and name not in CONSTANT_PINS)
        print(f"Liberty {path}: {len(signal)} signal pins and buses, "
              f"{sum(1 for _, types in signal.values() if types)} with arcs, "
              f"constant in func mode: {sorted(CONSTANT_PINS & set(signal))}")
        if not signal:
            failures.append(f"{path}: no signal pins read")
        for name in bare:
            failures.append(f"{path}: pin {name} has no arc or constraint")
        for name, (direction, types) in sorted(signal.items()):
            if direction == "input" and name not in CONSTANT_PINS and "clk" not in name \
                    and not name.endswith("rst_n") and "setup_rising" not in types:
                failures.append(f"{path}: input {name} has no setup constraint")
            if direction == "output" and "rising_edge" not in types:
                failures.append(f"{path}: output {name} has no clock-to-output arc")

    worst = 0.0
    for corner, model_path, flat_path in args.pair:
        model = json.load(open(model_path))
        flat = json.load(open(flat_path))
        print(f"\n{corner}: worst slack (ps) by port group, model against flat")
        print(f"{'group':<12} {'ports':>5} {'setup model':>12} {'flat':>9} {'diff':>7} "
              f"{'hold model':>11} {'flat':>9} {'diff':>7}")
        for group in flat:
            if group not in model:
                failures.append(f"{corner}: group {group} missing from the model's timing")
                continue
            row = [group, flat[group]["ports"]]
            for side in ("setup_ps", "hold_ps"):
                ours, theirs = model[group][side], flat[group][side]
                if ours is None or theirs is None:
                    failures.append(f"{corner} {group} {side}: no path ({ours}, {theirs})")
                    row += [ours, theirs, None]
                    continue
                row += [ours, theirs, ours - theirs]
                worst = max(worst, abs(ours - theirs))
                if abs(ours - theirs) > args.tolerance_ps:
                    failures.append(f"{corner} {group} {side}: model {ours:.1f} ps, flat {theirs:.1f} ps")
            print("{:<12} {:>5} {:>12} {:>9} {:>7} {:>11} {:>9} {:>7}".format(
                *[f"{value:+.1f}" if isinstance(value, float) else str(value) for value in row]))
    if args.pair:
        print(f"\nlargest difference {worst:.1f} ps, tolerance {args.tolerance_ps:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

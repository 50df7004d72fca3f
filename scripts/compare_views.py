#!/usr/bin/env python3
"""Read the hand-off views back: the LEF's size and supply pins, an arc or a
constraint on every signal pin of each Liberty model, and the worst slack of
each port group through the model against the block's flat timing.

The block's flat slack of a group is the lesser of its flat slacks on the
extractions given (the router's and sign-off's), timed as a parent sees the
block, without the common-path credit between its own registers. The model's
slack must lie no more than --above-ps above that and no more than --below-ps
below it, for setup and for hold. The flat slack with the credit (--credited)
is printed beside it and not judged."""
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
    parser.add_argument("--pair", action="append", nargs="+", default=[], metavar="CORNER MODEL FLAT",
                        help="slack files of one corner: through the model, then flat on each extraction")
    parser.add_argument("--credited", action="append", nargs="+", default=[], metavar="CORNER FLAT",
                        help="flat slack files of one corner with the common-path credit, shown beside")
    parser.add_argument("--above-ps", type=float, required=True,
                        help="how far the model's slack may lie above the flat slack")
    parser.add_argument("--below-ps", type=float, required=True,
                        help="how far the model's slack may lie below the flat slack")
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

    credited = {}
    for entry in args.credited:
        if len(entry) < 2:
            failures.append(f"--credited {' '.join(entry)}: a corner and at least one flat file are needed")
            continue
        credited[entry[0]] = [json.load(open(path)) for path in entry[1:]]

    extremes = []
    for pair in args.pair:
        if len(pair) < 3:
            failures.append(f"--pair {' '.join(pair)}: a corner, a model and at least one flat file are needed")
            continue
        corner, model_path, flat_paths = pair[0], pair[1], pair[2:]
        model = json.load(open(model_path))
        flats = [json.load(open(path)) for path in flat_paths]
        print(f"\n{corner}: worst slack (ps) by port group, model against the lesser flat slack without the "
              f"common-path credit of {len(flats)} extractions ({', '.join(flat_paths)})"
              + ("; credited: the lesser flat slack with the credit, not judged" if corner in credited else ""))
        header = f"{'group':<12} {'ports':>5}"
        for side in ("setup", "hold"):
            header += f" {side + ' model':>12} " + " ".join(f"{'flat ' + str(n + 1):>9}" for n in range(len(flats))) \
                + f" {'diff':>7}" + (f" {'credited':>9}" if corner in credited else "")
        print(header)
        for group in flats[0]:
            if group not in model or any(group not in flat for flat in flats):
                failures.append(f"{corner}: group {group} missing from the model's or a flat timing")
                continue
            row = f"{group:<12} {flats[0][group]['ports']:>5}"
            for side in ("setup_ps", "hold_ps"):
                ours, theirs = model[group][side], [flat[group][side] for flat in flats]
                if ours is None or None in theirs:
                    failures.append(f"{corner} {group} {side}: no path ({ours}, {theirs})")
                    row += f" {'-':>12} " + " ".join(f"{'-':>9}" for _ in theirs) + f" {'-':>7}"
                    continue
                reference = min(theirs)
                difference = ours - reference
                extremes.append(difference)
                row += f" {ours:>+12.1f} " + " ".join(f"{value:>+9.1f}" for value in theirs) + f" {difference:>+7.1f}"
                if corner in credited:
                    with_credit = [flat.get(group, {}).get(side) for flat in credited[corner]]
                    if None in with_credit:
                        failures.append(f"{corner} {group} {side}: no credited flat path")
                        row += f" {'-':>9}"
                    else:
                        row += f" {min(with_credit):>+9.1f}"
                if difference > args.above_ps:
                    failures.append(f"{corner} {group} {side}: model {ours:.1f} ps above the flat {reference:.1f} ps "
                                    f"by {difference:.1f} ps (at most {args.above_ps:.1f})")
                if difference < -args.below_ps:
                    failures.append(f"{corner} {group} {side}: model {ours:.1f} ps below the flat {reference:.1f} ps "
                                    f"by {-difference:.1f} ps (at most {args.below_ps:.1f})")
            print(row)
    if extremes:
        print(f"\nmodel less flat: from {min(extremes):+.1f} to {max(extremes):+.1f} ps; "
              f"bound {-args.below_ps:+.1f} to {args.above_ps:+.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

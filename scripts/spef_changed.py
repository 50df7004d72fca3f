#!/usr/bin/env python3
"""Lists the nets whose total capacitance differs between two SPEF files.

An ECO's new wires couple to the wires beside them, so nets whose pins and
wires did not change can still load their drivers more. The nets named in
--skip (those the ECO rerouted) are left out; a net missing from either file
is listed too.
"""
import argparse
import sys


def totals(path):
    names = {}
    caps = {}
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            _, name, cap = line.split()
            caps[names.get(name, name).replace("\\", "")] = float(cap)
    if not caps:
        sys.exit(f"spef_changed: no *D_NET in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--skip", required=True)
    parser.add_argument("--min-ff", type=float, default=0.0, help="changes up to this size in fF do not count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    skip = {line.strip().replace("\\", "") for line in open(args.skip) if line.strip()}
    before, after = totals(args.before), totals(args.after)
    changed = []
    for name in sorted(set(before) | set(after)):
        if name in skip:
            continue
        if name not in before or name not in after:
            changed.append((name, float("nan")))
        elif abs(after[name] - before[name]) * 1000 > args.min_ff:
            changed.append((name, (after[name] - before[name]) * 1000))
    with open(args.out, "w") as out:
        for name, delta in changed:
            out.write(f"{name} {delta:.4f}\n")
    print(f"spef_changed: {len(changed)} nets changed capacitance by more than {args.min_ff} fF, "
          f"{len(skip)} rerouted nets left out")


if __name__ == "__main__":
    main()

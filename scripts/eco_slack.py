#!/usr/bin/env python3
"""Lists the endpoints that lost slack in an ECO, with their slack before and after.

Each endpoint that lost more than the tolerance in any mode and corner is
marked 'joined' when the ECO's new cells, rerouted nets or rerouted clock
nets reach it, 'beside' when only nets whose capacitance the new wires
changed reach it, and 'other' when nothing of the change does. The check
fails on an endpoint of the last kind, on a negative slack after the ECO,
and on an unread line.
"""
import argparse
import collections
import sys


def load(path):
    slack = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"eco_slack: {path} line {number} unread: {line.strip()}")
        scene, side, endpoint, value, start = fields
        slack[(scene, side, endpoint)] = (float(value), start)
    if not slack:
        sys.exit(f"eco_slack: no endpoints in {path}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--joined", required=True, help="endpoints that the change reaches")
    parser.add_argument("--beside", required=True, help="endpoints that nets beside new wires reach")
    parser.add_argument("--tolerance-ps", type=float, default=0.01)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    joined = {line.strip() for line in open(args.joined) if line.strip()}
    beside = {line.strip() for line in open(args.beside) if line.strip()}
    if not joined:
        sys.exit("eco_slack: the list of endpoints that the change reaches is empty")

    lost = []
    for key, (value, start) in after.items():
        if key in before and value < before[key][0] - args.tolerance_ps:
            # a check is timed against the capture clock at the cell's CLK
            # pin, so a change that reaches that pin reaches the check
            clock_pin = key[2].rsplit("/", 1)[0] + "/CLK"
            if key[2] in joined or clock_pin in joined:
                kind = "joined"
            elif key[2] in beside or clock_pin in beside:
                kind = "beside"
            else:
                kind = "other"
            lost.append((kind, key, before[key][0], value, start))
    negative = [(key, value) for key, (value, _) in after.items() if value < 0]

    counts = collections.Counter((kind, key[0], key[1]) for kind, key, *_ in lost)
    with open(args.out, "w") as out:
        out.write("# kind scene side endpoint before_ps after_ps startpoint\n")
        for kind, key, old, new, start in sorted(lost, key=lambda item: item[3]):
            out.write(f"{kind} {key[0]} {key[1]} {key[2]} {old:.2f} {new:.2f} {start}\n")
    for scene in sorted({key[0] for key in after}):
        for side in ("max", "min"):
            values = [value for key, (value, _) in after.items() if key[0] == scene and key[1] == side]
            old = [value for key, (value, _) in before.items() if key[0] == scene and key[1] == side]
            print(f"{scene:11s} {'setup' if side == 'max' else 'hold ':5s} worst before {min(old):8.2f} ps, "
                  f"after {min(values):8.2f} ps, lost on {counts[('joined', scene, side)]} joined, "
                  f"{counts[('beside', scene, side)]} beside and {counts[('other', scene, side)]} other endpoints")
    others = [item for item in lost if item[0] == "other"]
    status = 0
    if others:
        print(f"eco_slack: {len(others)} endpoints lost slack with no part of the change on them, "
              f"worst {min(item[3] - item[2] for item in others):.2f} ps ({args.out})")
        status = 1
    if negative:
        print(f"eco_slack: {len(negative)} endpoints with negative slack, worst {min(v for _, v in negative):.2f} ps")
        status = 1
    print(f"eco_slack: {len(lost)} endpoints lost slack: {sum(item[0] == 'joined' for item in lost)} joined by the "
          f"change, {sum(item[0] == 'beside' for item in lost)} beside its new wires, {len(others)} other")
    sys.exit(status)


if __name__ == "__main__":
    main()

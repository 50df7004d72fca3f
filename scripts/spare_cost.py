#!/usr/bin/env python3
"""Tabulates the cost of a fix through one spare gate against the worst setup
slack of each unit, from the outputs of flow/spare_cost.tcl."""

import argparse
import sys


def read_table(path):
    rows = []
    with open(path) as file:
        header = None
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            if header is None:
                header = line.split()
                continue
            # the unit names may hold a space ("u_echo* wrappers")
            words = line.split()
            if header[0] == "unit" and len(words) > len(header):
                words = [" ".join(words[:2])] + words[2:]
            rows.append(dict(zip(header, words)))
    return rows


def read_cost(path):
    cost = {}
    for row in read_table(path):
        cost[(row["kind"], float(row["detour_um"]))] = (row["master"], float(row["cost_ps"]))
    return cost


def verdict(slack, anywhere, near):
    if slack >= anywhere:
        return "any"
    if slack >= near:
        return "near"
    return "no"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cost", nargs="+", metavar="GRADE=FILE", required=True,
                        help="cost_by_kind.txt of each grade")
    parser.add_argument("--units", nargs="+", metavar="LINE=FILE", required=True,
                        help="units.txt of each line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=34.56,
                        help="detour (um) within which any gate of the set must fit")
    parser.add_argument("--near", type=float, default=17.28,
                        help="detour (um) of a set halfway, for a NAND2")
    args = parser.parse_args()

    costs = {}
    for item in args.cost:
        grade, path = item.split("=", 1)
        costs[grade] = read_cost(path)
    lines = []
    units = {}
    for item in args.units:
        line, path = item.split("=", 1)
        lines.append(line)
        for row in read_table(path):
            units.setdefault((row["unit"], row["clock"]), {})[line] = float(row["slack_ps"])

    grades = list(costs)
    first = costs[grades[0]]
    detours = sorted({detour for _, detour in first})
    kinds = []
    for kind, _ in first:
        if kind not in kinds:
            kinds.append(kind)
    # a fix through any gate of the set within the reach, and through a NAND2
    # with the set halfway
    anywhere = max(max(value for (_, detour), (_, value) in cost.items() if detour == args.reach)
                   for cost in costs.values())
    near = max(cost[("nand", args.near)][1] for cost in costs.values())

    out = []
    out.append("# cost of one spare at SS (ps), by detour (um); grades " + ", ".join(grades))
    out.append(f"{'kind':6s} {'master':20s} " + " ".join(f"{g + '@' + format(d, 'g'):>14s}"
                                                          for d in detours for g in grades))
    for kind in kinds:
        master = first[(kind, detours[0])][0]
        out.append(f"{kind:6s} {master:20s} " +
                   " ".join(f"{costs[g][(kind, d)][1]:14.1f}" for d in detours for g in grades))
    out.append("")
    out.append(f"# any gate at {args.reach:g} um needs {anywhere:.1f} ps; a NAND2 at {args.near:g} um needs {near:.1f} ps")
    out.append(f"{'unit':24s} {'clock':8s} " + " ".join(f"{line:>14s} {'':5s}" for line in lines))
    for key in sorted(units):
        unit, clock = key
        cells = []
        for line in lines:
            slack = units[key].get(line)
            if slack is None:
                cells.append(f"{'-':>14s} {'':5s}")
            else:
                cells.append(f"{slack:14.1f} {verdict(slack, anywhere, near):5s}")
        out.append(f"{unit:24s} {clock:8s} " + " ".join(cells))
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())

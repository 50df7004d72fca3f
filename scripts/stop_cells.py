#!/usr/bin/env python3
"""Holds every instance of a metal-only ECO to its start.

Both DEFs must list the same components, fill included, each with the same
master, origin and orientation. Every difference is printed and fails the
check. With --self-test, a moved cell, a changed master, a turned cell, a
removed cell and an added cell are each planted in a copy of the ECO's list
and must be caught.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry.strip())
            entry = ""
            if not match:
                continue
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name] = (master,) + ((int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("unplaced",))
    if not cells:
        sys.exit(f"stop cells: no components in {path}")
    return cells


def differences(start, after):
    found = []
    for name in sorted(set(start) | set(after)):
        if name not in after:
            found.append(f"removed {name} {start[name][0]}")
        elif name not in start:
            found.append(f"added {name} {after[name][0]}")
        elif start[name] != after[name]:
            found.append(f"changed {name} {' '.join(map(str, start[name]))} -> {' '.join(map(str, after[name]))}")
    return found


def self_test(start, after):
    name = next(name for name in sorted(after) if name.startswith("FILLER") or "FILL" in after[name][0])
    master, x, y, orient = after[name]
    other = next(name for name in sorted(after) if after[name][0] != master)
    plants = {
        "moved fill cell": {**after, name: (master, x + 54, y, orient)},
        "changed master": {**after, other: (after[other][0] + "_other",) + after[other][1:]},
        "turned fill cell": {**after, name: (master, x, y, "FS" if orient != "FS" else "N")},
        "removed cell": {key: value for key, value in after.items() if key != other},
        "added cell": {**after, "stop_selftest_cell": after[other]},
    }
    for label, planted in plants.items():
        if not differences(start, planted):
            sys.exit(f"stop cells self-test: a {label} was not caught")
    print(f"stop cells self-test: a moved, re-mastered, turned, removed and added cell are each caught ({name}, {other})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--after", required=True, help="the ECO's DEF")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    start = components(args.start)
    after = components(args.after)
    found = differences(start, after)
    for line in found[:50]:
        print(line)
    if found:
        sys.exit(f"stop cells: {len(found)} instances differ from the start")
    fill = sum(1 for master, *rest in after.values() if master.startswith("FILLER"))
    print(f"stop cells: {len(after)} instances ({fill} fill) keep their master, origin and orientation")
    if args.self_test:
        self_test(start, after)


if __name__ == "__main__":
    main()

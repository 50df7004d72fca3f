#!/usr/bin/env python3
"""Credit study: a copy of a hand-off timing model with the common-path
credit that flat timing takes on each output folded into that output's
clock-to-output arcs. Not a hand-off view: make sat-credit-study reads it
back, to show what folding the credit would do.

Each --credit file is one extraction's credits, from flow/read_views.tcl
(VIEW_CREDIT): the credit of each output port's worst setup (max_ps) and hold
(min_ps) path. The smaller credit of the extractions is taken, side by side,
since the model holds the worse value of the extractions. The late arcs (the
timing groups without an sdf_cond) of the port are made shorter by its setup
credit, and the early arcs longer by its hold credit."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from adjust_model import Failure, format_rows, parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lib", help="the hand-off model")
    parser.add_argument("--credit", action="append", required=True, help="credits of one extraction (JSON)")
    parser.add_argument("--stamp", required=True, help="text of the first line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        read = [json.load(open(path)) for path in args.credit]
        ports = set(read[0])
        if any(set(credits) != ports for credits in read[1:]):
            raise Failure("the credit files name different ports")
        credit = {port: {side: min(credits[port][side] for credits in read) for side in ("max_ps", "min_ps")}
                  for port in ports}
        if any(value < 0 for entry in credit.values() for value in entry.values()):
            raise Failure("a negative credit")
        lines, _, tables = parse(args.lib)
        folded = set()
        for table in reversed(tables):
            if table["kind"] != "rising_edge" or not table["name"].startswith("cell_"):
                continue
            if table["pin"] not in credit:
                raise Failure(f"output {table['pin']} has an arc but no credit")
            offset = credit[table["pin"]]["min_ps"] if table["early"] else -credit[table["pin"]]["max_ps"]
            rows = [[value + offset for value in row] for row in table["rows"]]
            lines[table["start"]:table["end"] + 1] = format_rows(table, rows)
            folded.add(table["pin"])
        missing = sorted(ports - folded)
        if missing:
            raise Failure(f"{len(missing)} ports with a credit have no clock-to-output arc, such as {missing[0]}")
        lines[0:0] = [f"/* {args.stamp} */"]
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
        worst = max(credit, key=lambda port: credit[port]["max_ps"])
        print(f"fold_credit: {len(folded)} outputs folded; largest setup credit {credit[worst]['max_ps']:.2f} ps "
              f"at {worst}, largest hold credit {max(entry['min_ps'] for entry in credit.values()):.2f} ps")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"fold_credit: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

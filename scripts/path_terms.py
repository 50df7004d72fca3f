#!/usr/bin/env python3
"""Account for the difference between a port path timed through a timing model
in a parent and the same path timed flat, term by term, from the full path
reports that flow/read_views.tcl writes (report_checks -format
full_clock_expanded).

Each term is its share of (model slack - flat slack), so that a positive term
makes the model optimistic:

  reference      the parent's launch or capture clock (the derated mean
                 arrival) against the block's reference register
  reconvergence  the common-path credit that flat timing takes between the
                 launching register and the reference register
  clock driver   the driving cell on the clock port: the parent's, not
                 derated, against the block's own, derated
  derate         (writer's model, outputs only) the part of the clock pin to
                 output delay that the late or early derate adds flat
  remainder      what is left: the arc's slew and load interpolation and
                 the boundary of the data port

A model that the views stage has adjusted carries the reference and derate
terms in its arcs; its rows show them as "in model".

With a second flat report (sign-off's extraction), the extraction term is the
flat slack there less the flat slack on the first.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from adjust_model import Failure as DerateFailure, derates  # noqa: E402

LINE = re.compile(r"^\s*(?:(?:-?\d+\.\d+)\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([^\d\s.-].*)$")


class Failure(Exception):
    pass


def sections(path):
    """{header: report text} of one file."""
    text = open(path).read()
    parts = re.split(r"^=== (.*)$", text, flags=re.M)
    if len(parts) < 3:
        raise Failure(f"{path}: no path reports")
    found = {}
    for header, body in zip(parts[1::2], parts[2::2]):
        match = re.search(r": (\w+) (in|out) (setup|hold), port (\S+)$", header)
        if not match:
            raise Failure(f"{path}: unreadable header {header}")
        found[match.groups()] = body
    return found


def facts(body, where):
    lines = body.split("\n")
    try:
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
    except StopIteration:
        raise Failure(f"{where}: no arrival or required time")
    slack_line = next((line for line in lines if "slack (" in line), None)
    if slack_line is None:
        raise Failure(f"{where}: no slack")

    def parsed(chunk):
        rows = []
        for line in chunk:
            match = LINE.match(line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
        return rows

    launch, capture = parsed(lines[:arrival_at]), parsed(lines[arrival_at + 1:required_at])
    result = {"slack": float(slack_line.split()[0]),
              "arrival": float(lines[arrival_at].split()[0])}

    def find(rows, text, what):
        for row in rows:
            if row[2].endswith(text):
                return row
        raise Failure(f"{where}: no line '{text}' ({what})")

    def driver(rows):
        for row in rows:
            if re.match(r"^\S+ (clk|cfg_clk) \(in\)$", row[2]):
                return row[0]
        return 0.0

    result["drv_launch"], result["drv_capture"] = driver(launch), driver(capture)
    external = [row for row in launch if row[2].endswith("input external delay")]
    if external:
        before = launch[launch.index(external[0]) - 1]
        result["launch"] = before[1]
        result["in_external"] = external[0][0]
        result["data"] = result["arrival"] - external[0][1]
    else:
        clock_pins = [row for row in launch if re.search(r"/(CLK|clk|cfg_clk) \(", row[2])]
        if not clock_pins:
            raise Failure(f"{where}: no launching clock pin")
        result["launch"] = clock_pins[-1][1]
        result["data"] = result["arrival"] - clock_pins[-1][1]
    edge = capture[0][1]
    uncertainty = find(capture, "clock uncertainty", "capture")
    result["capture"] = capture[capture.index(uncertainty) - 1][1] - edge
    result["crpr"] = find(capture, "clock reconvergence pessimism", "capture")[0]
    outputs = [row for row in capture if row[2].endswith("output external delay")]
    result["out_external"] = outputs[0][0] if outputs else 0.0
    libraries = [row for row in capture if row[2].startswith("library")]
    result["library"] = libraries[0][0] if libraries else 0.0
    return result


def terms(model, flat, direction, side, late, early, writer):
    delta = model["slack"] - flat["slack"]
    named = {}
    sign = 1.0 if side == "setup" else -1.0
    if direction == "in":
        # setup: the earlier the launch, the more slack
        named["reference"] = sign * ((flat["launch"] + flat["in_external"]) - (model["launch"] + model["in_external"]))
        named["reconvergence"] = sign * (model["crpr"] - flat["crpr"])
        named["clock driver"] = sign * (model["drv_capture"] - flat["drv_capture"])
        named["derate"] = 0.0
    else:
        named["reference"] = sign * ((model["capture"] + model["out_external"]) - (flat["capture"] + flat["out_external"]))
        named["reconvergence"] = sign * (model["crpr"] - flat["crpr"])
        named["clock driver"] = sign * (flat["drv_launch"] - model["drv_launch"])
        pin_to_output = flat["launch"] - flat["drv_launch"] + flat["data"]
        named["derate"] = pin_to_output - pin_to_output / late if side == "setup" \
            else pin_to_output / early - pin_to_output
    if not writer:
        # an adjusted model carries the reference and derate terms in its arcs
        named["reference"] = named["derate"] = None
    named["remainder"] = delta - sum(value for value in named.values() if value is not None)
    return delta, named


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True, help="flat path reports (the router's extraction)")
    parser.add_argument("--other-flat", help="flat path reports on sign-off's extraction")
    parser.add_argument("--model", action="append", nargs=2, required=True, metavar=("NAME", "REPORTS"))
    parser.add_argument("--writer", action="append", default=[], help="names of models as the writer made them")
    parser.add_argument("--sdc", required=True, help="the block's constraints, for the derates")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    try:
        try:
            scale = derates(args.sdc)
        except DerateFailure as error:
            raise Failure(str(error))
        args.late, args.early = scale["late"], scale["early"]
        flat = sections(args.flat)
        other = sections(args.other_flat) if args.other_flat else {}
        models = [(name, sections(path)) for name, path in args.model]
        names = ["reference", "reconvergence", "clock driver", "derate", "remainder"]
        print(f"{args.corner}: model slack less flat slack (ps), term by term")
        print(f"{'clock':<8} {'path':<10} {'port':<18} {'model':<9} {'flat':>8} {'model':>8} {'diff':>7} "
              + " ".join(f"{name:>13}" for name in names) + f" {'extraction':>11}")
        for key, body in flat.items():
            clock, direction, side, port = key
            flat_facts = facts(body, f"{args.flat} {key}")
            extraction = ""
            if other:
                if key not in other:
                    raise Failure(f"{args.other_flat}: no report of {key}")
                extraction = f"{facts(other[key], f'{args.other_flat} {key}')['slack'] - flat_facts['slack']:+11.2f}"
            for name, reports in models:
                if key not in reports:
                    raise Failure(f"model {name}: no report of {key}")
                model_facts = facts(reports[key], f"{name} {key}")
                delta, named = terms(model_facts, flat_facts, direction, side, args.late, args.early,
                                     name in args.writer)
                print(f"{clock:<8} {direction + ' ' + side:<10} {port:<18} {name:<9} {flat_facts['slack']:>8.2f} "
                      f"{model_facts['slack']:>8.2f} {delta:>+7.2f} "
                      + " ".join(f"{named[term]:>+13.2f}" if named[term] is not None else f"{'in model':>13}"
                                 for term in names) + f" {extraction}")
    except (Failure, OSError) as error:
        print(f"path_terms: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

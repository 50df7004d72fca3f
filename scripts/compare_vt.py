#!/usr/bin/env python3
import argparse
import json
import re
import sys

from count_cells import count

SLACK = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")


def slacks(path):
    figures = json.load(open(path)).get("figures", {})
    return {key: value for key, value in figures.items() if SLACK.match(key)}, figures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the Vt census and the slack per mode and corner before and after a Vt ECO.")
    parser.add_argument("--before-netlist", required=True)
    parser.add_argument("--after-netlist", required=True)
    parser.add_argument("--before", required=True, help="sign-off report.json, or the stage's slack file")
    parser.add_argument("--after", required=True)
    parser.add_argument("--min-rvt", type=float, default=0.35)
    parser.add_argument("--max-slvt", type=float, default=0.28)
    parser.add_argument("--tolerance-ps", type=float, default=0.0, help="slack that may be lost at any corner")
    args = parser.parse_args()

    failures = []
    census = {"before": count(args.before_netlist), "after": count(args.after_netlist)}
    print(f"{'census':<8} {'cells':>7} {'lvt':>7} {'rvt':>7} {'slvt':>7} {'rvt %':>7} {'slvt %':>7} {'spares':>7}")
    for side, row in census.items():
        print(f"{side:<8} {row['cells']:>7} {row['lvt']:>7} {row['rvt']:>7} {row['slvt']:>7} "
              f"{100 * row['rvt_share']:>7.1f} {100 * row['slvt_share']:>7.1f} {row['spares']:>7}")
        if not row["cells"]:
            failures.append(f"{side}: no cells in the netlist")
        # the SLVT bound holds throughout, so before as well as after
        if row["slvt_share"] > args.max_slvt:
            failures.append(f"{side}: SLVT share {row['slvt_share']:.1%} is over {args.max_slvt:.0%}")
    if census["after"]["rvt_share"] < args.min_rvt:
        failures.append(f"after: RVT share {census['after']['rvt_share']:.1%} is under {args.min_rvt:.0%}")
    if census["after"]["cells"] != census["before"]["cells"]:
        failures.append(f"the cell count changed from {census['before']['cells']} to {census['after']['cells']}")
    for key in ("spares", "spare_lvt"):
        if census["after"][key] != census["before"][key]:
            failures.append(f"{key} changed from {census['before'][key]} to {census['after'][key]}")

    before, before_figures = slacks(args.before)
    after, after_figures = slacks(args.after)
    if not before:
        failures.append(f"{args.before}: no slack figures")
    print(f"\n{'slack (ps)':<28} {'before':>9} {'after':>9} {'change':>9}")
    for key in sorted(before):
        if key not in after:
            failures.append(f"{key}: missing after the ECO")
            continue
        old, new = 1000 * before[key], 1000 * after[key]
        print(f"{key:<28} {old:>9.1f} {new:>9.1f} {new - old:>+9.1f}")
        if new < old - args.tolerance_ps:
            failures.append(f"{key}: {old:.1f} ps before, {new:.1f} ps after")
    if "leakage_power_mw" in before_figures and "leakage_power_mw" in after_figures:
        print(f"\n{'leakage (mW)':<28} {before_figures['leakage_power_mw']:>9.4f} "
              f"{after_figures['leakage_power_mw']:>9.4f}")

    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

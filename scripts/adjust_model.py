#!/usr/bin/env python3
"""Fold into the block's timing models the terms that the model writer leaves
out, and merge the models of several extractions into one that bounds them.

The writer derates the setup and hold constraints at the inputs, but writes
the clock-to-output arcs without the derates of the block's constraints.
Each late arc (the group without an sdf_cond) is therefore scaled by the late
derate and each early arc by the early derate. A cell and a net derate of
their own, or a memory that launches an output, would make one scale wrong,
so either stops the run.

The block's constraints count each port budget from its clock's reference
register, late where data come in and early where they go out; a parent of
the model counts from the clock's mean arrival, derated the same way. Each
arc related to that clock takes the difference:

  setup at an input        + (late reference - late derate x mean)
  hold at an input         + (early derate x mean - early reference)
  late clock-to-output     + (early derate x mean - early reference)
  early clock-to-output    - (late reference - late derate x mean)

The mean is that of the extraction named by --contract, the one the block is
signed off with; each extraction keeps its own reference arrivals.

The writer carries one slew a pin, the larger of rise and fall, so its setup
and hold constraints at the inputs depart from flat timing where a path's
rise and fall slews differ. The terms give, for each input port and edge, the constraint
that flat timing makes at the slews of the constraints' driving cells; each
such table takes, as a uniform offset, that constraint less its own value at
those two slews (the slew term). A slew term over 20 ps stops the run. The
models of the extractions are then merged table by table, value by value:
each other model's table is taken onto the contract model's index values, and
the merged table holds the larger setup and hold constraint, the later late
and the earlier early clock-to-output delay, and the larger transition. Anything else in a timing group
that this script does not know stops the run.
"""
import argparse
import json
import re
import sys

TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                   r"\((\w+)\) \{\s*$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
TEMPLATE = re.compile(r"^\s*lu_table_template\((\w+)\) \{\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
               "min_clock_tree_path", "max_clock_tree_path"}


class Failure(Exception):
    pass


def derates(sdc_path):
    """The global early and late derates of cells and nets in the constraints."""
    found = {}
    for line in open(sdc_path):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if any(not (word.startswith("-") or NUMBER.fullmatch(word)) for word in words[1:]):
            continue  # derates on named objects, such as the memory
        side = "late" if "-late" in words else "early" if "-early" in words else None
        kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words]
        values = [word for word in words[1:] if NUMBER.fullmatch(word)]
        if side is None or len(kinds) != 1 or len(values) != 1:
            raise Failure(f"{sdc_path}: cannot read derate line: {line.strip()}")
        found[(side, kinds[0])] = float(values[0])
    result = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None:
            raise Failure(f"{sdc_path}: no global {side} derate of both cells and nets")
        if cell != net:
            raise Failure(f"{sdc_path}: {side} derates of cells ({cell}) and nets ({net}) differ, "
                          "so one scale cannot stand for them on a clock-to-output arc")
        result[side] = cell
    return result


def parse(path):
    """The Liberty text as lines, with the timing tables found in it: a list of
    (pin, group number, related pin, timing type, early, table name, template,
    first line, last line, rows)."""
    lines = open(path).read().split("\n")
    templates, tables = {}, []
    pin, group, related, kind, early = None, -1, None, None, False
    in_group, template_name = False, None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = TEMPLATE.match(line)
        if match:
            template_name = match.group(1)
            templates[template_name] = []
        elif template_name and re.match(r"^\s*(variable_\d|index_\d)", line):
            templates[template_name].append(line.strip())
        elif template_name and line.strip() == "}":
            template_name = None
        match = PIN.match(line)
        if match:
            pin, group = match.group(1), -1
        if re.match(r"^\s*timing\(\) \{\s*$", line):
            if pin is None:
                raise Failure(f"{path}:{index + 1}: timing group outside a pin")
            group += 1
            in_group, related, kind, early = True, None, None, False
        elif in_group:
            attribute = re.match(r'^\s*(related_pin|timing_type|sdf_cond|timing_sense)\s*:\s*"?([^";]*)"?\s*;', line)
            table = TABLE.match(line)
            if attribute:
                name, value = attribute.groups()
                if name == "related_pin":
                    related = value
                elif name == "timing_type":
                    kind = value
                elif name == "sdf_cond":
                    early = True
            elif table:
                if kind not in KNOWN_TYPES:
                    raise Failure(f"{path}:{index + 1}: timing type {kind} of pin {pin} is not handled")
                start = index + 1
                end = start
                while not lines[end].rstrip().endswith(");"):
                    end += 1
                text = " ".join(lines[start:end + 1])
                body = text[text.index("values(") + len("values("):text.rindex(")")]
                rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', body)]
                if not rows or any(not row for row in rows):
                    raise Failure(f"{path}:{index + 1}: unreadable values of pin {pin}")
                tables.append({"pin": pin, "group": group, "related": related, "kind": kind, "early": early,
                               "name": table.group(2), "template": table.group(3), "indent": table.group(1),
                               "start": start, "end": end, "rows": rows})
                index = end
            elif line.strip() and not re.match(r"^\s*(\}|values\()", line):
                raise Failure(f"{path}:{index + 1}: unknown line in a timing group of pin {pin}: {line.strip()}")
            if re.match(r"^      \}\s*$", line):
                in_group = False
        index += 1
    if not tables:
        raise Failure(f"{path}: no timing tables read")
    return lines, templates, tables


def axes(templates, table):
    """[(variable, index values)] of the table's template, none for a scalar."""
    if table["template"] == "scalar":
        return []
    lines = templates.get(table["template"])
    if lines is None:
        raise Failure(f"pin {table['pin']}: template {table['template']} is not defined")
    variables = {}
    indexes = {}
    for line in lines:
        match = re.match(r"(variable|index)_(\d)\s*(?::\s*(\w+)\s*;|\(\"([^\"]*)\"\);)", line)
        if not match:
            raise Failure(f"template {table['template']}: unreadable line {line}")
        if match.group(1) == "variable":
            variables[match.group(2)] = match.group(3)
        else:
            indexes[match.group(2)] = [float(value) for value in match.group(4).split(",")]
    if sorted(variables) != sorted(indexes):
        raise Failure(f"template {table['template']}: variables {variables} and indexes {sorted(indexes)} differ")
    result = [(variables[number], indexes[number]) for number in sorted(variables)]
    shape = [len(row) for row in table["rows"]]
    expected = [len(result[1][1])] * len(result[0][1]) if len(result) == 2 else [len(result[0][1])]
    if shape != expected:
        raise Failure(f"pin {table['pin']}: table {table['name']} of shape {shape} does not fit its template")
    return result


def interpolate(xs, ys, x):
    """Linear in each segment, and along the end segments outside them."""
    if len(xs) == 1:
        return ys[0]
    for at in range(1, len(xs)):
        if x <= xs[at] or at == len(xs) - 1:
            x0, x1, y0, y1 = xs[at - 1], xs[at], ys[at - 1], ys[at]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise Failure("interpolation fell through")


def resample(source_axes, rows, target_axes, table):
    """The table of one model taken onto another model's index values."""
    if not target_axes:
        return rows
    if len(target_axes) == 1:
        xs = source_axes[0][1]
        return [[interpolate(xs, rows[0], x) for x in target_axes[0][1]]]
    xs, ys = source_axes[0][1], source_axes[1][1]
    by_row = [[interpolate(ys, row, y) for y in target_axes[1][1]] for row in rows]
    return [[interpolate(xs, [by_row[r][column] for r in range(len(xs))], x)
             for column in range(len(target_axes[1][1]))] for x in target_axes[0][1]]


def offset_and_scale(table, terms, scale):
    """Scale and offset of one table in ps."""
    kind, name = table["kind"], table["name"]
    if kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
        return 1.0, 0.0
    if name.endswith("transition"):
        return 1.0, 0.0
    clock = table["related"]
    if clock not in terms:
        raise Failure(f"pin {table['pin']}: arc related to {clock}, which has no reference terms")
    late, early = terms[clock]["late_term_ps"], terms[clock]["early_term_ps"]
    if kind == "setup_rising":
        return 1.0, late
    if kind == "hold_rising":
        return 1.0, early
    if kind == "rising_edge":
        if table["early"]:
            return scale["early"], -late
        return scale["late"], early
    raise Failure(f"pin {table['pin']}: timing type {kind} is not handled")


SLEW_TERM_LIMIT_PS = 20.0


def slew_term(table, templates, inputs):
    """Flat constraint less the writer's at the flat slews, for an input's
    setup or hold table; None where the terms have no such constraint."""
    if table["kind"] not in ("setup_rising", "hold_rising") or \
            table["name"] not in ("rise_constraint", "fall_constraint"):
        return None
    entry = inputs.get(table["pin"], {}).get(f"{table['kind']} {table['name']}")
    if entry is None or entry["clock"] != table["related"]:
        return None
    grid = axes(templates, table)
    variables = [variable for variable, _ in grid]
    if sorted(variables) != ["constrained_pin_transition", "related_pin_transition"]:
        raise Failure(f"pin {table['pin']}: table {table['name']} is indexed by {variables}, not by the two slews")
    at = {"related_pin_transition": entry["clock_slew_ps"], "constrained_pin_transition": entry["data_slew_ps"]}
    (first, xs), (second, ys) = grid
    by_row = [interpolate(ys, row, at[second]) for row in table["rows"]]
    writer = interpolate(xs, by_row, at[first])
    term = entry["constraint_ps"] - writer
    if abs(term) > SLEW_TERM_LIMIT_PS:
        raise Failure(f"pin {table['pin']}: {table['kind']} {table['name']} is {writer:.2f} ps in the writer's model "
                      f"and {entry['constraint_ps']:.2f} ps flat, more apart than a slew term explains")
    return term


def pick(table, values):
    kind, name = table["kind"], table["name"]
    if kind == "min_clock_tree_path" or (kind == "rising_edge" and table["early"] and name.startswith("cell")):
        return min(values)
    return max(values)


def format_rows(table, rows):
    indent = table["indent"]
    if len(rows) == 1 and len(rows[0]) == 1 and table["template"] == "scalar":
        return [f'{indent}  values("{rows[0][0]:.5f}");']
    text = [f'"{",".join(f"{value:.2f}" for value in row)}"' for row in rows]
    return [" values(" + ",\\\n ".join(text) + ");"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", action="append", nargs=3, required=True, metavar=("EXTRACTION", "LIB", "TERMS"),
                        help="the writer's model on one extraction and the terms timed on it")
    parser.add_argument("--contract", required=True, help="the extraction whose mean arrivals the parent is given")
    parser.add_argument("--sdc", required=True, help="the block's constraints, for the derates")
    parser.add_argument("--stamp", required=True, help="text of the first line, in place of the writer's")
    parser.add_argument("--report", required=True, help="JSON of the terms applied")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        scale = derates(args.sdc)
        names = [name for name, _, _ in args.model]
        if args.contract not in names:
            raise Failure(f"--contract {args.contract} is not one of the models {names}")
        read = {}
        terms_path_of = {}
        for name, lib, terms_path in args.model:
            terms = json.load(open(terms_path))
            if terms.get("memories_to_outputs"):
                raise Failure(f"{terms_path}: memories launch outputs ({terms['memories_to_outputs'][:3]}), "
                              "so one derate cannot scale their clock-to-output arcs")
            read[name] = (parse(lib), terms)
            terms_path_of[name] = terms_path
        contract = read[args.contract][1]["clocks"]
        report = {"derates": scale, "contract": args.contract, "extractions": {}}
        adjusted = {}
        for name, ((lines, templates, tables), terms) in read.items():
            clock_terms = {}
            for clock, entry in terms["clocks"].items():
                mean = contract[clock]["mean_ps"]
                clock_terms[clock] = {
                    "reference": entry["reference"], "early_ps": entry["early_ps"], "late_ps": entry["late_ps"],
                    "contract_mean_ps": mean,
                    "late_term_ps": entry["late_ps"] - scale["late"] * mean,
                    "early_term_ps": scale["early"] * mean - entry["early_ps"]}
            if "inputs" not in terms:
                raise Failure(f"{terms_path_of[name]}: no input constraints for the slew terms")
            slew_terms = {}
            result = []
            for table in tables:
                factor, offset = offset_and_scale(table, clock_terms, scale)
                term = slew_term(table, templates, terms["inputs"])
                if term is not None:
                    offset += term
                    slew_terms[f"{table['pin']} {table['kind']} {table['name']}"] = round(term, 3)
                result.append([[value * factor + offset for value in row] for row in table["rows"]])
            widest = max(slew_terms.items(), key=lambda item: abs(item[1]), default=(None, 0.0))
            report["extractions"][name] = {"corner": terms["corner"], "clocks": clock_terms,
                                           "slew_terms": slew_terms, "widest_slew_term": list(widest)}
            adjusted[name] = (templates, tables, result)

        base_lines, base_templates, base_tables = read[args.contract][0]
        base_values = adjusted[args.contract][2]
        key = ("pin", "group", "related", "kind", "early", "name")
        others = []
        for name, (templates, tables, values) in adjusted.items():
            if name == args.contract:
                continue
            if len(tables) != len(base_tables):
                raise Failure(f"model of {name}: {len(tables)} tables, {len(base_tables)} in {args.contract}")
            for ours, theirs in zip(tables, base_tables):
                if any(ours[k] != theirs[k] for k in key):
                    raise Failure(f"model of {name}: table {ours['name']} of pin {ours['pin']} does not match "
                                  f"{args.contract}'s")
            others.append((templates, tables, values))

        merged_lines = list(base_lines)
        for number in reversed(range(len(base_tables))):
            table = base_tables[number]
            grid = axes(base_templates, table)
            candidates = [base_values[number]]
            for templates, tables, values in others:
                theirs = axes(templates, tables[number])
                if [variable for variable, _ in theirs] != [variable for variable, _ in grid]:
                    raise Failure(f"pin {table['pin']}: table {table['name']} has other variables in another model")
                candidates.append(resample(theirs, values[number], grid, table))
            rows = [[pick(table, [candidate[row][column] for candidate in candidates])
                     for column in range(len(base_values[number][row]))]
                    for row in range(len(base_values[number]))]
            merged_lines[table["start"]:table["end"] + 1] = format_rows(table, rows)

        if "generated-by" not in merged_lines[0]:
            raise Failure(f"{args.model[0][1]}: first line is not the writer's header: {merged_lines[0]}")
        note = ["/* Adjusted by scripts/adjust_model.py: clock-to-output arcs scaled by the late "
                f"({scale['late']}) and early ({scale['early']}) derates;"]
        for name, entry in report["extractions"].items():
            for clock, terms in entry["clocks"].items():
                note.append(f"   {name} extraction, {clock}: reference {terms['reference']}, "
                            f"late term {terms['late_term_ps']:+.2f} ps, early term {terms['early_term_ps']:+.2f} ps "
                            f"against a mean of {terms['contract_mean_ps']:.2f} ps;")
        for name, entry in report["extractions"].items():
            pin, term = entry["widest_slew_term"]
            note.append(f"   {name} extraction: slew terms on {len(entry['slew_terms'])} input constraint tables, "
                        f"the widest {term:+.2f} ps ({pin});")
        note.append(f"   merged over the extractions {', '.join(adjusted)}, the worst of each value. */")
        merged_lines[0:1] = [f"/* {args.stamp} */"] + note
        with open(args.output, "w") as handle:
            handle.write("\n".join(merged_lines))
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=2)
            handle.write("\n")
        for name, entry in report["extractions"].items():
            for clock, terms in entry["clocks"].items():
                print(f"{entry['corner']} {name} {clock}: late term {terms['late_term_ps']:+.2f} ps, "
                      f"early term {terms['early_term_ps']:+.2f} ps")
            pin, term = entry["widest_slew_term"]
            print(f"{entry['corner']} {name}: slew terms on {len(entry['slew_terms'])} tables, "
                  f"the widest {term:+.2f} ps ({pin})")
        print(f"wrote {args.output} from {len(base_tables)} tables of {len(adjusted)} models")

        # the limit on the slew terms must stop a flat constraint 100 ps off
        lines, templates, tables = read[args.contract][0]
        inputs = read[args.contract][1]["inputs"]
        table = next((t for t in tables if slew_term(t, templates, inputs) is not None), None)
        if table is None:
            raise Failure("self-test: no input constraint table has a flat constraint to compare")
        damaged = json.loads(json.dumps(inputs))
        damaged[table["pin"]][f"{table['kind']} {table['name']}"]["constraint_ps"] += 100.0
        try:
            slew_term(table, templates, damaged)
        except Failure as caught:
            print(f"adjust_model self-test: a flat constraint 100 ps off is caught ({caught})")
        else:
            raise Failure(f"self-test: a flat constraint 100 ps off at {table['pin']} was not caught")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"adjust_model: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

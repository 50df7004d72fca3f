#!/usr/bin/env python3
"""Sign-off power of a flat netlist summed by unit, from the power report's instances.tsv.

Named cells belong to the unit in their name; unnamed logic to the unit whose
named cells it feeds (forward, else backward through the netlist). With the
power check's activity, each unit also gets the idle bound: the internal power
of its flip-flops in the clock edges on which their output does not change,
which is the most that a clock gate could save.
"""
import argparse
import collections
import json
import os
import re
import sys
import tempfile
import time

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "L", "H"}
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
GATE = "ICG"
PASSING = ("BUF", "HB", "INV", "CKINV", "CKBUF")
MACROS = "memories (macros)"
GATES = "memory clock gates"
WRAPPERS = "memory wrappers"
CLOCK = "clock network"
FILL = "fill, taps and end caps"
FIXED = (
    (FILL, ("FILLER", "TAP", "PHY_EDGE_ROW", "DECAP")),
    ("spare cells", ("spare_",)),
    ("port buffers", ("port_buffer",)),
    (CLOCK, ("clkbuf", "clkload", "delaybuf", "cts_")),
)
PASSABLE = ("spare cells", "port buffers")
TAIL = (WRAPPERS, GATES, CLOCK, "port buffers", "spare cells", FILL)
LOGIC = "logic (all but the macros)"
METHODS = ("name", "fixed group", "clock network by connectivity", "connectivity forward", "connectivity backward")
WRAPPER = re.compile(r"u_(echo|res)\d+$")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PIN = re.compile(r"\.\w+\s*\(")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = text.split("endmodule")
        if len(modules) != 2:
            raise SystemExit(f"unit_power: {path}: {len(modules) - 1} modules, one flat module expected")
        self.path = path
        self.top = ""
        self.names = []
        self.masters = []
        self.outputs = []
        self.inputs = []
        self.ports = {"input": set(), "output": set(), "inout": set()}
        alias = {}
        for statement in modules[0].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word == "module":
                self.top = strip(statement.split()[1].split("(")[0])
                continue
            if word == "wire":
                continue
            if word in self.ports:
                direction, high, low, names = DECLARATION.match(statement).groups()
                for name in names.split(","):
                    name = strip(name)
                    if high is None:
                        self.ports[direction].add(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[direction].add(f"{name}[{bit}]")
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                alias[strip(left)] = strip(right)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"unit_power: {path}: statement not understood: {statement[:120]}")
            master, instance, body = strip(match.group(1)), strip(match.group(2)), match.group(3)
            connections = CONNECTION.findall(body)
            if len(connections) != len(PIN.findall(body)):
                raise SystemExit(f"unit_power: {path}: connections of {instance} not understood")
            outputs, inputs = [], []
            for pin, nets in connections:
                nets = nets.strip()
                nets = nets[1:-1].split(",") if nets.startswith("{") else [nets]
                for net in nets:
                    net = strip(net)
                    if not net or re.match(r"\d+'", net):
                        continue
                    (outputs.append(net) if pin in OUTPUT_PINS else inputs.append((pin, net)))
            self.names.append(instance)
            self.masters.append(master)
            self.outputs.append(outputs)
            self.inputs.append(inputs)

        # nets joined by assign
        def root(net):
            seen = 0
            while net in alias and seen < 1000:
                net, seen = alias[net], seen + 1
            return net

        if alias:
            self.outputs = [[root(net) for net in nets] for nets in self.outputs]
            self.inputs = [[(pin, root(net)) for pin, net in pins] for pins in self.inputs]
            self.ports = {direction: {root(net) for net in nets} for direction, nets in self.ports.items()}
        self.index = {}
        for number, name in enumerate(self.names):
            if name in self.index:
                raise SystemExit(f"unit_power: {path}: instance {name} twice")
            self.index[name] = number
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for number in range(len(self.names)):
            for net in self.outputs[number]:
                self.drivers[net].append(number)
            for pin, net in self.inputs[number]:
                self.sinks[net].append((number, pin))

    def fanout(self, number):
        return [sink for net in self.outputs[number] for sink, _ in self.sinks.get(net, ())]

    def fanin(self, number):
        return [driver for _, net in self.inputs[number] for driver in self.drivers.get(net, ())]


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        try:
            columns = [header.index(key) for key in ("instance", "cell", "total_w", "internal_w")]
        except ValueError:
            raise SystemExit(f"unit_power: {path}: header {header} lacks instance, cell, total_w or internal_w")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if len(fields) != len(header):
                raise SystemExit(f"unit_power: {path}:{line_number}: {len(fields)} fields, {len(header)} expected")
            rows.append((strip(fields[columns[0]]), fields[columns[1]], float(fields[columns[2]])))
            internal[rows[-1][0]] = float(fields[columns[3]])
    return rows


# internal power of each instance, from the last table read
internal = {}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate per second of each pin, from the power check's activity file."""
    rates = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"unit_power: {path}:{line_number}: line not understood: {line[:100]}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
        else:
            raise SystemExit(f"unit_power: {path}: the activity ends before the block that applies it")
    return rates


def idle_bound(table, assigned, rates, clocks):
    """Per unit, the internal power of its free-running flip-flops in cycles in which their output does not change.

    A new clock gate can save at most this: a flip-flop whose output changes in
    a share a of the clock edges loads new data in at least that share.
    Flip-flops behind a gate already (their clock toggles less than the clock
    port's) are left out, and flip-flops with no activity for their clock or
    output pin are returned apart."""
    bound = collections.defaultdict(float)
    missing = []
    port_rates = [rates[clock] for clock in clocks if rates.get(clock)]
    for name, master, _ in table:
        if not master.startswith(REGISTERS) or master.startswith(("DHL", "DLL")) or name not in assigned:
            continue
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
        if clock is None or output is None:
            missing.append(name)
            continue
        if not any(abs(clock - rate) <= 0.01 * rate for rate in port_rates):
            continue
        share = min(1.0, 2.0 * output / clock)
        bound[assigned[name]] += internal.get(name, 0.0) * 1e3 * (1.0 - share)
    return bound, missing


def fixed_group(name):
    if "." in name:
        return None
    for group, prefixes in FIXED:
        if name.startswith(prefixes):
            return group
    return None


def unit_of(name, master, wrappers, top, macro):
    if master == macro:
        return MACROS
    parts = name.split(".")
    if len(parts) == 1:
        return f"{top} (own)" if master.startswith(REGISTERS + (GATE,)) else None
    if parts[0] == "u_core":
        # the core's own clock gates (u_core.u_*_gate.u_icg) are not units
        own = len(parts) == 2 or (len(parts) == 3 and parts[1].endswith("_gate") and master.startswith(GATE))
        return "u_core (own)" if own else "u_core." + parts[1]
    if parts[0] in wrappers:
        return GATES if parts[1] == "u_mem_gate" else WRAPPERS
    return parts[0]


def nearest(targets, free, passable, toward, away):
    """The unit each free cell reaches first along toward, through passable cells, by most paths there."""
    distance = dict.fromkeys(targets, 0)
    paths = {cell: {unit: 1} for cell, unit in targets.items()}
    levels = []
    frontier = sorted(targets)
    while frontier:
        level = []
        for cell in frontier:
            for other in away(cell):
                if other in passable and other not in distance:
                    distance[other] = len(levels) + 1
                    level.append(other)
        if level:
            levels.append(level)
        frontier = level
    found = {}
    for depth, level in enumerate(levels, 1):
        for cell in level:
            counts = collections.Counter()
            for other in toward(cell):
                if distance.get(other) == depth - 1:
                    counts.update(paths[other])
            paths[cell] = counts
            if cell in free:
                found[cell] = min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
    return found


def analyse(table, netlist, macro, macro_mw, clocks):
    problems = []
    assigned = {}
    method = {}
    wrappers = {name.split(".")[0] for name, master in zip(netlist.names, netlist.masters)
                if master == macro and "." in name}
    wrappers |= {name.split(".")[0] for name, _, _ in table if WRAPPER.match(name.split(".")[0])}

    # by name
    listed = {}
    for name, master, _ in table:
        if name in listed:
            problems.append(f"{name} twice in the table")
        listed[name] = master
    everything = dict(zip(netlist.names, netlist.masters))
    for name, master in listed.items():
        everything.setdefault(name, master)
    for name, master in everything.items():
        group = fixed_group(name)
        if group:
            assigned[name], method[name] = group, "fixed group"
            continue
        unit = unit_of(name, master, wrappers, netlist.top or "top", macro)
        if unit:
            assigned[name], method[name] = unit, "name"

    # clock tree from the clock ports
    clock_nets = set()
    queue = [net for net in clocks if net in netlist.ports["input"] or net in netlist.sinks]
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for cell, pin in netlist.sinks.get(net, ()):
            master = netlist.masters[cell]
            if (master.startswith(PASSING) and pin == "A") or (master.startswith(GATE) and pin == "CLK"):
                queue.extend(netlist.outputs[cell])
    for net in clock_nets:
        for cell in netlist.drivers.get(net, ()):
            name = netlist.names[cell]
            if name not in assigned:
                assigned[name], method[name] = CLOCK, "clock network by connectivity"

    # unnamed logic by connectivity
    targets = {}
    free = set()
    passable = set()
    for number, name in enumerate(netlist.names):
        if method.get(name) == "name":
            targets[number] = WRAPPERS if netlist.masters[number] == macro else assigned[name]
        elif name not in assigned:
            free.add(number)
            passable.add(number)
        elif assigned[name] in PASSABLE:
            passable.add(number)
    forward = nearest(targets, free, passable, netlist.fanout, netlist.fanin)
    for number, unit in forward.items():
        assigned[netlist.names[number]], method[netlist.names[number]] = unit, "connectivity forward"
    backward = nearest(targets, free - set(forward), passable, netlist.fanin, netlist.fanout)
    for number, unit in backward.items():
        assigned[netlist.names[number]], method[netlist.names[number]] = unit, "connectivity backward"

    # consistency
    def some(names):
        names = sorted(names)
        return ", ".join(names[:20]) + (f" and {len(names) - 20} more" if len(names) > 20 else "")

    absent = [name for name in listed if name not in netlist.index and assigned.get(name) != FILL]
    if absent:
        problems.append(f"{len(absent)} instances of the table not in the netlist: {some(absent)}")
    unlisted = [name for name in netlist.names if name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} netlist cells not in the table: {some(unlisted)}")
    homeless = [name for name in listed if name not in assigned]
    if homeless:
        problems.append(f"{len(homeless)} instances in no unit: {some(homeless)}")
    differing = [name for name, master in listed.items()
                 if name in netlist.index and netlist.masters[netlist.index[name]] != master]

    # sums per unit
    rows = collections.defaultdict(lambda: {"instances": 0, "flops": 0, "gates": 0, "register_mw": 0.0, "rest_mw": 0.0})
    methods = collections.Counter()
    table_mw = 0.0
    macros = 0
    for name, master, watts in table:
        milliwatts = watts * 1e3
        table_mw += milliwatts
        if master == macro:
            milliwatts += macro_mw
            macros += 1
        unit = assigned.get(name)
        if unit is None:
            continue
        methods[method[name]] += 1
        row = rows[unit]
        row["instances"] += 1
        row["flops"] += master.startswith(REGISTERS)
        row["gates"] += master.startswith(GATE)
        row["register_mw" if master.startswith(REGISTERS + (GATE,)) else "rest_mw"] += milliwatts
    for row in rows.values():
        row["total_mw"] = row["register_mw"] + row["rest_mw"]
    return {
        "rows": dict(rows),
        "methods": {name: methods[name] for name in METHODS},
        "problems": problems,
        "table_mw": table_mw,
        "macros": macros,
        "expected_mw": table_mw + macros * macro_mw,
        "fill_absent": sum(1 for name in listed if name not in netlist.index and assigned.get(name) == FILL),
        "differing": sorted(differing),
        "clock_nets": len(clock_nets),
        "assigned": assigned,
    }


def order(units):
    def key(unit):
        return (TAIL.index(unit) + 1 if unit in TAIL else 0, unit)
    return sorted((unit for unit in units if unit != MACROS), key=key)


def with_totals(rows):
    blank = {"instances": 0, "flops": 0, "gates": 0, "register_mw": 0.0, "rest_mw": 0.0, "total_mw": 0.0}
    logic = dict(blank)
    for unit, row in rows.items():
        if unit != MACROS:
            for key in logic:
                logic[key] += row[key]
    total = {key: logic[key] + rows.get(MACROS, blank)[key] for key in blank}
    return logic, rows.get(MACROS, blank), total


def layout(label, tsv, netlist_path, report, args, activity=None):
    start = time.time()
    netlist = Netlist(netlist_path)
    table = read_table(tsv)
    result = analyse(table, netlist, args.macro, args.macro_mw, args.clock)
    if activity:
        rates = read_activity(activity)
        bound, missing = idle_bound(table, result["assigned"], rates, args.clock)
        # rising edges at each macro's clock pin, as a share of the clock port's
        result["edge_share"] = {name: rates.get(f"{name}.clk", -1.0) / rates[args.clock[0]]
                                for name, master, _ in table if master == args.macro}
        absent = [name for name, share in result["edge_share"].items() if share < 0]
        if absent:
            result["problems"].append(f"macros with no activity on their clock pin: {', '.join(absent)}")
        for unit, row in result["rows"].items():
            row["idle_mw"] = bound.get(unit, 0.0)
        if missing:
            result["problems"].append(f"{len(missing)} flip-flops with no activity for their clock or output: "
                                      + ", ".join(sorted(missing)[:20]))
    result.pop("assigned")
    result.update(label=label, tsv=tsv, netlist=netlist_path, cells=len(netlist.names), table_rows=len(table))
    logic, _, total = with_totals(result["rows"])
    result["total_mw"] = total["total_mw"]
    if abs(total["total_mw"] - result["expected_mw"]) > 0.001:
        result["problems"].append(f"total {total['total_mw']:.3f} mW differs from instances.tsv {result['table_mw']:.3f} mW "
                                  f"+ {result['macros']} x {args.macro_mw} mW = {result['expected_mw']:.3f} mW")
    if report:
        figure = json.load(open(report))["figures"]["power_mw"]
        result["report_mw"] = figure
        if abs(total["total_mw"] - figure) > 0.01:
            result["problems"].append(f"total {total['total_mw']:.3f} mW differs from {report} figures.power_mw {figure:.3f} mW")
    result["seconds"] = time.time() - start
    return result


def render(before, after):
    lines = []
    heading = f"{'unit':30s} {'instances':>9s} {'flops':>6s} {'gates':>5s} {'reg_mw':>9s} {'rest_mw':>9s} {'total_mw':>9s}"
    if after:
        heading += f" {'before_mw':>9s} {'after_mw':>9s} {'change_mw':>9s}"
    idle = any("idle_mw" in row for result in (before, after) if result for row in result["rows"].values())
    if idle:
        heading += f" {'idle_mw':>9s}"
    lines.append(heading)
    blank = {"instances": 0, "flops": 0, "gates": 0, "register_mw": 0.0, "rest_mw": 0.0, "total_mw": 0.0}
    units = set(before["rows"]) | set(after["rows"] if after else ())
    logic, macros, total = with_totals(before["rows"])
    others = with_totals(after["rows"]) if after else None

    def line(unit, row, other):
        text = (f"{unit:30s} {row['instances']:9d} {row['flops']:6d} {row['gates']:5d} "
                f"{row['register_mw']:9.3f} {row['rest_mw']:9.3f} {row['total_mw']:9.3f}")
        if after:
            text += f" {row['total_mw']:9.3f} {other['total_mw']:9.3f} {other['total_mw'] - row['total_mw']:+9.3f}"
        bound = (other if after else row).get("idle_mw")
        if idle and bound is not None:
            text += f" {bound:9.3f}"
        return text

    for unit in order(units):
        lines.append(line(unit, before["rows"].get(unit, blank), after["rows"].get(unit, blank) if after else None))
    lines.append(line(LOGIC, logic, others[0] if after else None))
    lines.append(line(MACROS, macros, others[1] if after else None))
    lines.append(line("total", total, others[2] if after else None))
    return "\n".join(lines)


def edges(before, after, cycles):
    """Memory clock edges per detection, and the memory saving for a deselected edge that costs f of an access."""
    lines = [f"memory clock edges per detection ({cycles} cycles)"]
    totals = []
    for result in (before, after):
        if result and "edge_share" in result:
            total = sum(result["edge_share"].values()) * cycles
            totals.append(total)
            shares = ", ".join(f"{name.split('.')[0]} {share * cycles:.0f}" for name, share in sorted(result["edge_share"].items()))
            lines.append(f"  {result['label']}: {total:.0f} ({shares})")
    if len(totals) == 2:
        saving = with_totals(before["rows"])[1]["total_mw"] - with_totals(after["rows"])[1]["total_mw"]
        lines.append(f"  memory saving on the model, which charges every edge as an access (f = 1): {saving:.3f} mW")
        for share in (0.0, 0.1, 1.0):
            lines.append(f"  memory saving for f = {share:g}: {saving * share:.3f} mW")
    return "\n".join(lines)


def summary(result, macro_mw):
    lines = [f"{result['label']}: {result['tsv']} ({result['table_rows']} rows), {result['netlist']} ({result['cells']} cells)"]
    counts = ", ".join(f"{name} {count}" for name, count in result["methods"].items())
    lines.append(f"  assigned by {counts}")
    if result["fill_absent"]:
        lines.append(f"  fill, tap and end cap instances absent from the netlist: {result['fill_absent']}")
    if result["differing"]:
        lines.append(f"  note: {len(result['differing'])} instances with another master in the netlist, "
                     f"e.g. {', '.join(result['differing'][:5])}")
    lines.append(f"  total {result['total_mw']:.3f} mW = instances.tsv {result['table_mw']:.3f} mW "
                 f"+ {result['macros']} x {macro_mw} mW ({result['expected_mw']:.3f} mW)"
                 + (f"; report.json {result['report_mw']:.3f} mW" if "report_mw" in result else ""))
    for problem in result["problems"]:
        lines.append(f"  FAIL {problem}")
    return "\n".join(lines)


SAMPLE_NETLIST = """module top (clk, a, y);
 input clk;
 input a;
 output y;
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R _000001_ (.A(a), .Y(_000010_));
 DFFHQNx1_ASAP7_75t_L \\u_core.u_seq.state$_DFF_P_  (.CLK(clknet_0_clk), .D(_000010_), .QN(_000011_));
 INVx1_ASAP7_75t_R _000002_ (.A(_000011_), .Y(y));
endmodule
"""
SAMPLE_TABLE = [("clkbuf_0_clk", "BUFx2_ASAP7_75t_R"), ("_000001_", "BUFx2_ASAP7_75t_R"),
                ("u_core.u_seq.state$_DFF_P_", "DFFHQNx1_ASAP7_75t_L"), ("_000002_", "INVx1_ASAP7_75t_R")]
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def self_test(args):
    ghost = "_unit_power_ghost_"
    with tempfile.TemporaryDirectory(prefix="unit_power_") as folder:
        tsv, netlist_path = args.tsv, args.netlist
        if not (tsv and netlist_path):
            netlist_path = os.path.join(folder, "sample.v")
            tsv = os.path.join(folder, "sample.tsv")
            open(netlist_path, "w").write(SAMPLE_NETLIST)
            with open(tsv, "w") as handle:
                handle.write(HEADER)
                for name, master in SAMPLE_TABLE:
                    handle.write(f"{name}\t{master}\t1e-6\t0.0\t0.0\t1e-6\n")
        damaged = os.path.join(folder, "instances.tsv")
        with open(tsv) as source, open(damaged, "w") as handle:
            handle.write(source.read().rstrip("\n") + "\n")
            handle.write(f"{ghost}\tBUFx2_ASAP7_75t_R\t1e-6\t0.0\t0.0\t1e-6\n")
        netlist = Netlist(netlist_path)
        clean = analyse(read_table(tsv), netlist, args.macro, args.macro_mw, args.clock)
        broken = analyse(read_table(damaged), netlist, args.macro, args.macro_mw, args.clock)
    caught = [problem for problem in broken["problems"] if ghost in problem]
    if clean["problems"]:
        print("unit_power self-test: the undamaged input fails already: " + "; ".join(clean["problems"]))
        return 1
    if not caught:
        print("unit_power self-test: FAIL, an instance missing from the netlist was not caught")
        return 1
    for problem in caught:
        print(f"unit_power self-test: damaged copy fails with: {problem[:160]}")
    print("unit_power self-test: an instance in no unit is caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", nargs="?", help="power/instances.tsv")
    parser.add_argument("netlist", nargs="?", help="final netlist of the same layout")
    parser.add_argument("--report", help="report.json whose figures.power_mw the total must equal")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="power added to each macro outside the table")
    parser.add_argument("--clock", nargs="+", default=["clk", "cfg_clk"], help="clock ports")
    parser.add_argument("--compare", help="instances.tsv of a second layout")
    parser.add_argument("--compare-netlist")
    parser.add_argument("--compare-report")
    parser.add_argument("--activity", help="the power check's activity file, for the idle bound of each unit")
    parser.add_argument("--compare-activity", help="the same for the second layout")
    parser.add_argument("--cycles", type=int, help="cycles per detection of the workload, for the memory clock edges")
    parser.add_argument("--out", help="write the table here")
    parser.add_argument("--json", help="write the rows as JSON here")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(self_test(args))
    if not (args.tsv and args.netlist):
        parser.error("instances.tsv and netlist are required")
    if bool(args.compare) != bool(args.compare_netlist):
        parser.error("--compare and --compare-netlist go together")

    before = layout("before" if args.compare else "layout", args.tsv, args.netlist, args.report, args, args.activity)
    after = (layout("after", args.compare, args.compare_netlist, args.compare_report, args, args.compare_activity)
             if args.compare else None)
    text = render(before, after)
    if args.cycles and "edge_share" in before:
        text += "\n" + edges(before, after, args.cycles)
    notes = "\n".join(summary(result, args.macro_mw) for result in (before, after) if result)
    failed = before["problems"] + (after["problems"] if after else [])
    verdict = f"unit power {'FAIL' if failed else 'PASS'}"
    print(text)
    print(notes)
    print(verdict)
    for path in (args.out, args.json):
        if path and os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    if args.out:
        open(args.out, "w").write(text + "\n" + notes + "\n" + verdict + "\n")
    if args.json:
        keep = ("label", "tsv", "netlist", "rows", "methods", "problems", "table_mw", "macros", "expected_mw",
                "total_mw", "report_mw", "fill_absent", "seconds", "edge_share")
        layouts = [{key: result[key] for key in keep if key in result} for result in (before, after) if result]
        for entry, result in zip(layouts, (before, after)):
            logic, macros, total = with_totals(result["rows"])
            entry["rows"] = dict(entry["rows"], **{LOGIC: logic, "total": total})
        json.dump({"layouts": layouts, "macro_mw": args.macro_mw, "pass": not failed}, open(args.json, "w"), indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

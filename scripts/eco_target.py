#!/usr/bin/env python3
"""Writes the netlist that a functional ECO brings the routed layout to.

The new synthesis has plain flip-flops and no scan chains. Every flip-flop
that the layout already has takes the layout's cell and its scan input from
the layout's chain order, and each scan output its chain's last flip-flop, so
that the netlist update pairs these with what stands and changes only the
logic of the edit. Flip-flops that the layout lacks become scan flip-flops
with the scan enable and an open scan input, which the ECO stitches once they
are placed.

The layout's spare cells (spare_x<col>y<row>_<kind><n>) are not in the new
synthesis. They go into the netlist as they stand, with their tie nets, and
each spare flip-flop keeps its clock, scan enable and place in its chain.
"""
import argparse
import re
import sys

CELL = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\(([^;]*?)\);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE = re.compile(r"spare_x\d+y\d+_[a-z]+\d+")


def read_cells(text):
    cells = {}
    for match in CELL.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins, match.span())
    return cells


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--order", required=True, help="chain order of the layout (scripts/scan_order.py)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-flops", required=True, help="list of the flip-flops that the layout lacks")
    args = parser.parse_args()

    synth = open(args.synth).read()
    cells = read_cells(synth)
    layout = read_cells(open(args.layout).read())

    chains = {}
    for line in open(args.order):
        if line.startswith("#"):
            continue
        chain, position, name, _ = line.split()
        chains.setdefault(int(chain), []).append((position, name))

    spares = {name: (master, dict(pins)) for name, (master, pins, _) in layout.items() if SPARE.fullmatch(name)}
    flops = {name for name, (master, _, _) in cells.items() if master.startswith("DFFHQN")}
    missing = sorted(name for name in flops if name not in layout)
    gone = sorted(name for name, (master, _, _) in layout.items()
                  if master.startswith(("SDFH", "DFFHQN")) and name not in flops and name not in spares)
    if gone:
        sys.exit(f"eco_target: {len(gone)} flip-flops of the layout are not in the new netlist: {gone[:5]}")

    # scan input of each flip-flop, and the net at the end of each chain
    extra_wires = []
    edits = {}
    scan_in = {}
    chain_end = {}

    # spare flip-flops
    # A spare takes the new netlist's clock of the first net up its tree that
    # a flip-flop of the new synthesis or a port shares, because some leaves
    # carry spares alone.
    clock_of = {}
    for name in sorted(flops & layout.keys()):
        clock_of.setdefault(layout[name][1].get("CLK"), cells[name][1].get("CLK"))
    ports = set(re.findall(r"^ *input +(?:\[[^]]*\] *)?(\w+);", synth, re.M))
    buffered = {pins["Y"]: pins.get("A") for master, pins, _ in layout.values()
                if master.startswith("BUF") and "Y" in pins}

    def tree_root(net):
        while net not in clock_of and net not in ports:
            if net not in buffered:
                return None
            net = buffered[net]
        return clock_of.get(net, net)

    tie_nets = set()
    for name, (master, pins) in spares.items():
        if not master.startswith("SDFH"):
            tie_nets.update(pins.values())
            continue
        tie_nets.add(pins["D"])
        clock = tree_root(pins.get("CLK"))
        if clock is None:
            sys.exit(f"eco_target: spare {name} has a clock net {pins.get('CLK')} that leads to no flip-flop or port")
        pins["CLK"] = clock
        pins["SE"] = "scan_en"
        pins.pop("QN", None)

    def output_net(name):
        master, pins = spares[name] if name in spares else cells[name][:2]
        if not pins.get("QN"):
            net = f"eco_scan_q_{len(extra_wires)}"
            extra_wires.append(net)
            pins["QN"] = net
        return pins["QN"]

    for chain, links in sorted(chains.items()):
        previous = f"scan_in[{chain}]"
        for position, name in links:
            if position == "out":
                chain_end[chain] = previous
                continue
            if name not in cells and name not in spares:
                sys.exit(f"eco_target: chain {chain} flop {name} is not in the new netlist")
            scan_in[name] = previous
            previous = output_net(name)
    for name, (master, pins) in spares.items():
        if master.startswith("SDFH"):
            if name not in scan_in:
                sys.exit(f"eco_target: spare {name} is on no chain")
            pins["SI"] = scan_in[name]

    # flip-flops take the layout's cell; new ones the scan twin of their size
    for name in flops:
        master, pins, _ = cells[name]
        if name in layout:
            pins = dict(pins)
            new_master = layout[name][0]
            if new_master.startswith("SDFH"):
                pins["SE"] = "scan_en"
                pins["SI"] = scan_in[name]
        else:
            size, vt = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master).groups()
            new_master = f"SDFHx{size}_ASAP7_75t_{vt}"
            pins = dict(pins)
            pins["SE"] = "scan_en"
        edits[name] = (new_master, pins)

    # each scan output's buffer takes its chain's end
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            found = re.fullmatch(r"scan_out\[(\d+)\]", net.strip())
            if found and pin == "Y":
                pins = dict(pins)
                pins["A"] = chain_end[int(found.group(1))]
                edits[name] = (master, pins)

    out = []
    last = 0
    for name, (master, pins, span) in sorted(cells.items(), key=lambda item: item[1][2][0]):
        if name not in edits:
            continue
        new_master, new_pins = edits[name]
        out.append(synth[last:span[0]])
        lines = ",\n".join(f"    .{pin}({net})" for pin, net in new_pins.items())
        out.append(f"  {new_master} {escaped(name)} (\n{lines}\n  );\n")
        last = span[1]
    tail = synth[last:]
    if spares:
        lines = []
        for name, (master, pins) in sorted(spares.items()):
            connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} (\n{connections}\n  );\n")
        at = tail.rindex("endmodule")
        tail = tail[:at] + "".join(lines) + tail[at:]
    out.append(tail)
    text = "".join(out)
    if extra_wires or tie_nets:
        declarations = "".join(f"  wire {net};\n" for net in extra_wires + sorted(tie_nets))
        text = text.replace("  wire ", declarations + "  wire ", 1)
    text = re.sub(r"^/\* generated-by: [^*]*\*/", "/* generated by scripts/eco_target.py from the new synthesis and the layout */",
                  text, count=1)
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.new_flops, "w") as handle:
        handle.write("".join(name + "\n" for name in missing))
    print(f"eco_target: {len(flops)} flip-flops, {len(missing)} new, {len(extra_wires)} scan nets added, "
          f"{sum(len(links) - 1 for links in chains.values())} chained"
          + (f", {len(spares)} spare cells and {len(tie_nets)} tie nets kept" if spares else ""))


if __name__ == "__main__":
    main()

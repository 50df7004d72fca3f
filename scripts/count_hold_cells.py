#!/usr/bin/env python3
"""Count the hold delay cells of a routed netlist by the interface they serve."""
import argparse
import collections
import re
import sys

HOLD_CELL = re.compile(r"^HB\d+xp67_ASAP7_75t_(L|R|SL)$")
# cells that only pass a signal on: hold cells and buffers
PASS_CELL = re.compile(r"^(HB\d+xp67|BUFx\w+)_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
MEMORY = "fakeram_256x64"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)

# interfaces by port name, in the order they are tried
INTERFACES = [
    ("fronthaul", re.compile(r"^fh_")),
    ("descriptor and patch links", re.compile(r"^(desc|patch)_")),
    ("refined output", re.compile(r"^refined_")),
    ("register port", re.compile(r"^reg_")),
    ("scan", re.compile(r"^scan_")),
    ("mode and reset pins", re.compile(r"^(test_mode|rst_n|cfg_rst_n)$")),
]


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: nets_of(net) for pin, net in CONNECTION.findall(connections)}
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--list", action="store_true", help="print each hold cell with its group")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"{args.netlist}: no cell instances read")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def source(net):
        # back through buffers and hold cells to the real driver
        for _ in range(200):
            if ports.get(port_of(net)) == "input":
                return ("port", port_of(net))
            if net not in drivers:
                name = port_of(net)
                return ("port", name) if name in ports else ("undriven", net)
            name, pin = drivers[net]
            master = instances[name][0]
            if not PASS_CELL.match(master):
                return ("cell", name)
            net = instances[name][1]["A"][0]
        return ("loop", net)

    def sinks(net, seen=None):
        # on through buffers and hold cells to the real loads and ports
        found = []
        if port_of(net) in ports and ports[port_of(net)] == "output":
            found.append(("port", port_of(net), None))
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if PASS_CELL.match(master):
                for out in instances[name][1].get("Y", []):
                    found.extend(sinks(out))
            else:
                found.append(("cell", name, pin))
        return found

    groups = collections.Counter()
    rows = []
    # the spare delay cells have their input tied low and their output open
    spares = [name for name, (master, _) in instances.items()
              if HOLD_CELL.match(master) and name.lstrip("\\").startswith("spare_")]
    hold_cells = [name for name, (master, _) in instances.items() if HOLD_CELL.match(master) and name not in spares]
    print(f"{len(spares)} spare delay cells (spare_*) are not hold cells and are left out")
    if not hold_cells:
        sys.exit(f"{args.netlist}: no hold cells found")
    for name in sorted(hold_cells):
        master, pins = instances[name]
        kind, origin = source(pins["A"][0])
        ends = sinks(pins["Y"][0])
        group = None
        if kind == "port":
            group = interface(origin)
            if group is None:
                sys.exit(f"{name}: driven from port {origin}, which belongs to no interface")
            group += ", inputs"
        else:
            out_ports = sorted({port for what, port, _ in ends if what == "port"})
            if out_ports:
                group = interface(out_ports[0])
                if group is None:
                    sys.exit(f"{name}: drives port {out_ports[0]}, which belongs to no interface")
                group += ", outputs"
            elif any(instances[cell][0] == MEMORY for what, cell, _ in ends if what == "cell"):
                group = "internal, memory inputs"
            elif any(pin == "SI" for what, cell, pin in ends if what == "cell"):
                group = "internal, scan chain"
            elif kind == "cell" and instances[origin][0] == MEMORY:
                group = "internal, memory outputs"
            else:
                group = "internal, register to register"
        groups[group] += 1
        rows.append((name, master, group, origin))

    if args.list:
        for row in rows:
            print(*row, sep="\t")
    total = sum(groups.values())
    print(f"{'group':<40} {'cells':>6} {'share':>7}")
    for group, cells in sorted(groups.items()):
        print(f"{group:<40} {cells:>6} {100 * cells / total:>6.1f}%")
    print(f"{'total':<40} {total:>6}")


if __name__ == "__main__":
    main()

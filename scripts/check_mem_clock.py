#!/usr/bin/env python3
"""Each memory of the low-power spin is clocked through its own gate.

Reads a flat gate-level netlist as the router writes it. For every
fakeram_256x64 instance the clock pin must be driven, through buffers only,
by the GCLK of the wrapper's own gate (<wrapper>.u_mem_gate.u_icg), the gate's
clock input must come from the clk port through the tree's buffers, and its
enable must carry the same signal as the macro's ce_in, the output of the
wrapper's enable register <wrapper>.ce_q. Exits 1 on any memory that fails.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    drivers = {}
    assigns = {}
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in {"module", "input", "output", "inout", "wire"}:
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[strip(left)] = strip(right)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"check_mem_clock: statement not understood: {statement[:120]}")
        master, instance, pins = strip(match.group(1)), strip(match.group(2)), match.group(3)
        connections = {pin: strip(net) for pin, net in CONNECTION.findall(pins)}
        cells[instance] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (instance, pin)
    return cells, drivers, assigns


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def source(net, cells, drivers, assigns, limit=64):
    """The first cell or port behind net that is not a buffer, and the parity of inverters."""
    inverted = 0
    for _ in range(limit):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return ("port", net, inverted)
        instance, pin = drivers[net]
        master, connections = cells[instance]
        if is_buffer(master):
            net = connections.get("A", "")
            continue
        if master.startswith("INV"):
            inverted ^= 1
            net = connections.get("A", "")
            continue
        return (instance, pin, inverted)
    return ("loop", net, inverted)


def clock_source(net, cells, drivers, assigns, limit=64):
    """The port at the root of a clock net, through buffers and inverters of the tree."""
    for _ in range(limit):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return net
        instance, pin = drivers[net]
        master, connections = cells[instance]
        if not (is_buffer(master) or master.startswith(("INV", "CKINV"))):
            return f"{instance}/{pin} ({master})"
        net = connections.get("A", "")
    return "a loop"


def check(path, expect):
    cells, drivers, assigns = read_netlist(path)
    memories = sorted(name for name, (master, _) in cells.items() if master == "fakeram_256x64")
    failures = []
    for memory in memories:
        wrapper = memory.split(".")[0]
        gate_name = f"{wrapper}.u_mem_gate.u_icg"
        connections = cells[memory][1]
        problems = []

        # clock pin, through buffers, on the gate's output
        net = connections.get("clk", "")
        buffers = []
        while net in drivers and is_buffer(cells[drivers[net][0]][0]):
            buffers.append(drivers[net][0])
            net = cells[drivers[net][0]][1].get("A", "")
        driver = drivers.get(net)
        if driver != (gate_name, "GCLK"):
            found = f"{driver[0]}/{driver[1]} ({cells[driver[0]][0]})" if driver else f"the {net} port"
            route = f" through {len(buffers)} buffers from {buffers[0]}" if buffers else ""
            problems.append(f"clock pin reaches {found}{route}, not {gate_name}/GCLK")
        gate = cells.get(gate_name)

        if gate:
            # gate clock from the clk port
            root = clock_source(gate[1].get("CLK", ""), cells, drivers, assigns)
            if root != "clk":
                problems.append(f"gate clock from {root}, not the clk port")

            # gate enable equal to the macro's ce_in, from ce_q
            enable = source(gate[1].get("ENA", ""), cells, drivers, assigns)
            ce_in = source(connections.get("ce_in", ""), cells, drivers, assigns)
            if not enable[0].startswith(f"{wrapper}.ce_q"):
                problems.append(f"gate enable from {enable[0]}/{enable[1]}, not {wrapper}.ce_q")
            elif enable != ce_in:
                problems.append(f"gate enable {enable} differs from the macro's ce_in {ce_in}")
        else:
            problems.append(f"no gate {gate_name}")

        if problems:
            failures.append(memory)
            for problem in problems:
                print(f"FAIL {memory}: {problem}")
        else:
            print(f"pass {memory}: clock through {' '.join(buffers) or 'no buffer'} from {gate_name}, "
                  f"enable {enable[0]}/{enable[1]}{' inverted' if enable[2] else ''} as ce_in")

    if len(memories) != expect:
        print(f"FAIL: {len(memories)} memories found, {expect} expected")
        failures.append("count")
    print(f"memory clock check {'FAIL' if failures else 'PASS'}: {len(memories) - len([f for f in failures if f != 'count'])} "
          f"of {len(memories)} memories on their own gates ({path})")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, default=10, help="number of memories")
    args = parser.parse_args()
    sys.exit(0 if check(args.netlist, args.expect) else 1)


if __name__ == "__main__":
    main()

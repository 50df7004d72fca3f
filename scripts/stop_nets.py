#!/usr/bin/env python3
"""Logic of the stop-on-saturation ECO over the nets of a routed layout.

`logic` finds the nets that already carry the terms of the change, by
simulating the layout's netlist over every value of the registers that the
terms read, and writes the new logic as a module whose ports are those nets. `plan` turns the module's
mapping onto spare masters into the list of gates and pins that the ECO
stage connects.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")


def read_functions(lib_dir):
    functions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not any(f"_{group}_" in path.name for group in LIBRARY_GROUPS) or "SRAM" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = found.group(1)
    if not functions:
        sys.exit(f"stop nets: no cell functions in {lib_dir}")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return [], lambda: -int(expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, eval(f"lambda {','.join(names)}: {expression}")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        cells[name.lstrip("\\")] = (master, pins)
    ports = set()
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body.strip())
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add((direction, f"{name.strip()}[{bit}]"))
        else:
            for name in body.split(","):
                ports.add((direction, name.strip()))
    return cells, ports


class Layout:
    def __init__(self, netlist, lib_dir):
        self.cells, ports = read_netlist(netlist)
        self.functions = read_functions(lib_dir)
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if not net or pin in ("VDD", "VSS"):
                    continue
                if pin in outputs or pin in OUTPUTS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # func mode: test_mode and scan_en are held low
        self.constant = {"1'b0": 0, "1'b1": -1, "test_mode": 0, "scan_en": 0}
        self.source = {}
        for direction, port in ports:
            if direction == "input" and port not in self.constant:
                self.source[port] = (port, False)
        self.state = set()
        for name, (master, pins) in self.cells.items():
            if self.is_register(master) or master not in self.functions:
                self.state.add(name)
                for pin, net in pins.items():
                    if net and (pin in OUTPUTS or pin.startswith("rd_out")):
                        self.source[net] = (name, pin == "QN")
        self.supports = {}

    @staticmethod
    def is_register(master):
        return master.startswith(("DFF", "SDF", "ICG", "fakeram"))

    def inputs(self, net):
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        names, function = self.function(master, pin)
        return [pins[name] for name in names], function

    def support(self, name, limit=32):
        """Sources of a net, or None past the limit."""
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.supports:
                stack.pop()
                continue
            if net in self.constant:
                self.supports[net] = frozenset()
            elif net in self.source:
                self.supports[net] = frozenset([self.source[net][0]])
            elif net not in self.driver:
                sys.exit(f"stop nets: net {net} has no driver")
            else:
                nets, function = self.inputs(net)
                missing = [input_net for input_net in nets if input_net not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                parts = [self.supports[input_net] for input_net in nets]
                if any(part is None for part in parts):
                    self.supports[net] = None
                else:
                    union = frozenset().union(*parts)
                    self.supports[net] = union if len(union) <= limit else None
            stack.pop()
        return self.supports[name]

    def focus(self, sources):
        """Every value of the sources, one bit each, as the vectors."""
        self.order = sorted(sources)
        if len(self.order) > 22:
            sys.exit(f"stop nets: {len(self.order)} sources are too many to enumerate")
        width = 1 << len(self.order)
        self.mask = (1 << width) - 1
        self.value = dict(self.constant)
        self.pattern = {}
        for index, source in enumerate(self.order):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            pattern = 0
            for start in range(1 << index, width, period):
                pattern |= block << start
            self.pattern[source] = pattern
        for net, (source, inverted) in self.source.items():
            if source in self.pattern:
                self.value[net] = (~self.pattern[source] & self.mask) if inverted else self.pattern[source]

    def net(self, name):
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net in self.source:
                sys.exit(f"stop nets: {net} lies outside the enumerated sources")
            nets, function = self.inputs(net)
            missing = [input_net for input_net in nets if input_net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            self.value[net] = function(*[self.value[input_net] for input_net in nets]) & self.mask
            stack.pop()
        return self.value[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]

    def register(self, rtl_name):
        matches = [name for name in self.state if name == rtl_name or name.startswith(rtl_name + "$")]
        if len(matches) != 1:
            sys.exit(f"stop nets: {len(matches)} registers named {rtl_name}")
        return matches[0]

    def q(self, rtl_name):
        return self.pattern[self.register(rtl_name)]

    def pin_net(self, rtl_name, pin):
        return self.cells[self.register(rtl_name)][1][pin]

    def signatures(self):
        """Nets whose sources all lie in the focus, by their values."""
        table = {}
        focus = frozenset(self.order)
        for net in sorted(self.driver):
            cell, pin = self.driver[net]
            if pin == "GCLK" or net.startswith("clknet"):
                continue
            support = self.support(net)
            if support is None or not support <= focus:
                continue
            table.setdefault(self.net(net), []).append(net)
        return table


def field_is(layout, value):
    result = layout.mask
    for bit in range(4):
        q = layout.q(f"u_regs.field[{bit}]")
        result &= q if (value >> bit) & 1 else ~q & layout.mask
    return result


class Gates:
    """Gate-level netlist of spare masters over the layout's nets."""

    def __init__(self, found):
        self.found = found
        self.ports = {}
        self.gates = []
        self.wires = []
        self.made = {}

    def has(self, term):
        return term in self.found

    def want(self, term, positive=True):
        nets = self.found[term]
        if nets.get(positive):
            port = f"p_{term}{'' if positive else '_n'}"
            self.ports[port] = nets[positive]
            return port
        if nets.get(not positive):
            return self.gate("INVx2_ASAP7_75t_L", A=self.want(term, not positive))
        sys.exit(f"stop nets: no net carries {term}")

    def gate(self, master, output=None, **pins):
        key = (master, tuple(sorted(pins.items())))
        if output is None and key in self.made:
            return self.made[key]
        if output is None:
            output = f"w{len(self.wires)}"
            self.wires.append(output)
        self.made[key] = output
        pins["Y"] = output
        self.gates.append((master, pins))
        return output

    def text(self, module, inputs, outputs):
        ports = sorted(self.ports) + inputs
        lines = [f"module {module} ({', '.join(ports + outputs)});"]
        lines += [f"  input {port};" for port in ports]
        lines += [f"  output {port};" for port in outputs]
        lines += [f"  wire {wire};" for wire in self.wires]
        for index, (master, pins) in enumerate(self.gates):
            connections = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
            lines.append(f"  {master} g{index} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def decode(gates, value):
    # field == value as NOR2 of two NAND2, each over the literals of two bits
    literal = [gates.want(f"field{bit}", bool((value >> bit) & 1)) for bit in range(4)]
    low = gates.gate("NAND2x1_ASAP7_75t_L", A=literal[0], B=literal[1])
    high = gates.gate("NAND2x1_ASAP7_75t_L", A=literal[2], B=literal[3])
    return gates.gate("NOR2x1_ASAP7_75t_L", A=low, B=high)


def logic(args):
    layout = Layout(args.netlist, args.lib_dir)
    registers = ["u_rst_sync.stage[2]", "u_regs.acc_done", "u_regs.op_write", "u_regs.op_wdata[1]"]
    registers += [f"u_regs.sat[{bit}]" for bit in range(3)] + [f"u_regs.field[{bit}]" for bit in range(4)]
    performed_net = layout.pin_net("u_regs.acc_done", "D")
    sources = layout.support(performed_net)
    if sources is None:
        sys.exit("stop nets: the D of acc_done reads too many registers")
    layout.focus(sources | {layout.register(name) for name in registers})
    mask = layout.mask

    # terms of the change, from register states and the D net of acc_done,
    # whose next state is the perform decode outside reset
    rst = ~layout.q("u_rst_sync.stage[2]") & mask
    performed = layout.net(performed_net)
    write_ctrl = performed & layout.q("u_regs.op_write") & field_is(layout, 1)
    sat = [layout.q(f"u_regs.sat[{bit}]") for bit in range(3)]
    terms = {
        "rst": rst,
        "keep": ~rst & ~write_ctrl & mask,
        "wdata1": layout.q("u_regs.op_wdata[1]"),
        "wdata1_live": ~rst & layout.q("u_regs.op_wdata[1]") & mask,
        "acc_done": layout.q("u_regs.acc_done"),
        "field_ctrl": field_is(layout, 1),
        "field_status": field_is(layout, 2),
        "sat_any": sat[0] | sat[1] | sat[2],
    }
    for bit in range(3):
        terms[f"sat{bit}"] = sat[bit]
    for bit in range(4):
        terms[f"field{bit}"] = layout.q(f"u_regs.field[{bit}]")

    # every net of each polarity, those past a delay cell of the chains last
    table = layout.signatures()
    found = {}

    def rank(net):
        cell = layout.driver[net][0]
        return (layout.cells[cell][0].startswith("HB"), len(layout.loads.get(net, [])), net)

    for term, signature in terms.items():
        for positive, value in ((True, signature), (False, ~signature & mask)):
            if value in table:
                found.setdefault(term, {})[positive] = sorted(table[value], key=rank)

    # SAT_STOP is a spare flip-flop, which has only QN. Its next value is
    # one AOI22 from the hold-or-write select (keep), and HOLD's next value
    # one AO22 further with its old D on both inputs of the other term, so
    # the write select crosses two spares on its way to HOLD. The read data
    # take one AO22 in front of their capture flip-flops.
    gates = Gates(found)
    if gates.has("wdata1_live"):
        live_n = gates.want("wdata1_live", False)
    else:
        live_n = gates.gate("NAND2x1_ASAP7_75t_L", A=gates.want("rst", False), B=gates.want("wdata1"))
    gates.gate("AOI22x1_ASAP7_75t_L", "stop_d", A1=gates.want("keep"), A2="stop_n",
               B1=gates.want("keep", False), B2=live_n)
    if gates.has("sat_any"):
        sat_any = gates.want("sat_any")
    else:
        either = gates.gate("NOR2x1_ASAP7_75t_L", A=gates.want("sat0"), B=gates.want("sat1"))
        sat_any = gates.gate("NAND2x1_ASAP7_75t_L", A=either, B=gates.want("sat2", False))
    gates.gate("AO22x1_ASAP7_75t_L", "hold_d", A1="stop_d", A2=sat_any, B1="hold_old", B2="hold_old")

    ctrl = gates.want("field_ctrl") if gates.has("field_ctrl") else decode(gates, 1)
    done_stop = gates.gate("NOR2x1_ASAP7_75t_L", A=gates.want("acc_done", False), B="stop_n")
    gates.gate("AO22x1_ASAP7_75t_L", "read1_d", A1=ctrl, A2=done_stop, B1="read1_old", B2="read1_old")

    if gates.has("field_status"):
        status_n = gates.want("field_status", False)
    else:
        status_n = gates.gate("INVx2_ASAP7_75t_L", A=decode(gates, 2))
    done_status = gates.gate("NOR2x1_ASAP7_75t_L", A=gates.want("acc_done", False), B=status_n)
    gates.gate("AO22x1_ASAP7_75t_L", "read9_d", A1=done_status, A2=sat_any, B1="read9_old", B2="read9_old")

    old = {
        "hold_old": layout.pin_net("u_regs.hold", "D"),
        "read1_old": layout.pin_net("u_cfg_port.read_hold[1]", "D"),
        "read9_old": layout.pin_net("u_cfg_port.read_hold[9]", "D"),
    }
    outputs = ["stop_d", "hold_d", "read1_d", "read9_d"]
    Path(args.out_logic).write_text(gates.text(args.module, sorted(old) + ["stop_n"], outputs))

    # the plan of the ECO stage: each gate's pins on layout nets (net:),
    # new nets (new:) or the new flip-flop's output (flop:QN), the new
    # flip-flop's D, and the D pins that move to a new net
    # a term carried by several nets lists them all, and the stage takes the
    # one with the most setup slack
    ports = {port: "|".join(nets) for port, nets in gates.ports.items()}
    bound = {**{port: f"net:{net}" for port, net in {**ports, **old}.items()}, "stop_n": "flop:QN"}
    with open(args.out_plan, "w") as handle:
        for index, (master, pins) in enumerate(gates.gates):
            words = [f"{pin}={bound.get(net, 'new:stop_' + net)}" for pin, net in sorted(pins.items())]
            handle.write(f"gate g{index} {master} {' '.join(words)}\n")
        handle.write("flop SDFHx1_ASAP7_75t_L D=new:stop_stop_d\n")
        for port, name in (("hold_d", "u_regs.hold"), ("read1_d", "u_cfg_port.read_hold[1]"),
                           ("read9_d", "u_cfg_port.read_hold[9]")):
            handle.write(f"pin {layout.register(name)} D=new:stop_{port}\n")
    for term in sorted(terms):
        nets = found.get(term, {})
        print(f"{term:13s} {' '.join(nets.get(True, ['-'])):30s} inverted {' '.join(nets.get(False, ['-']))}")
    print(f"stop nets: {len(gates.gates)} gates: " + ", ".join(sorted(master for master, pins in gates.gates)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--module", default="stop_logic")
    parser.add_argument("--out-logic", required=True)
    parser.add_argument("--out-plan", required=True)
    logic(parser.parse_args())


if __name__ == "__main__":
    main()

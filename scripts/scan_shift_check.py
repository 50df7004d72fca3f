#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare the chains with the flow's chain list."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

SCAN_CELL = "SDFH"
WIRE_CELLS = ("BUF", "HB")
INVERTER_CELLS = ("INV", "CKINV")
EXTRA_SHIFTS = 48


def identifier(name):
    """A name as Verilog source, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Netlist:

    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        body = re.sub(r"//[^\n]*", "", text)
        for statement in body.split(";"):
            statement = statement.strip()
            assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if assign:
                self.alias[assign.group(1)] = assign.group(2)
                continue
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net:
                    pins[pin] = net.lstrip("\\").strip()
            self.cells[name] = cell
            self.pins[name] = pins

        # the assignments come last, so nets are joined once all is read
        for name, pins in self.pins.items():
            for pin in pins:
                pins[pin] = self.net(pins[pin])
                if pin in ("QN", "Y", "GCLK"):
                    self.drivers[pins[pin]] = (name, pin)
                else:
                    self.loads.setdefault(pins[pin], []).append((name, pin))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith(SCAN_CELL):
            return "scan"
        if cell.startswith(WIRE_CELLS):
            return "wire"
        if cell.startswith(INVERTER_CELLS):
            return "inverter"
        if cell.startswith("ICG"):
            return "gate"
        return "logic"

    def scan_flops(self):
        return [name for name in self.cells if self.kind(name) == "scan"]

    def fanout(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversion."""
        found = []
        pending = [(self.net(net), 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            # a port buffer drives the port's own net
            if current.startswith("scan_out["):
                found.append(("port", current, parity))
            for port, source in self.alias.items():
                if self.net(source) == current and port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in self.loads.get(current, []):
                kind = self.kind(name)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind in ("wire", "inverter") and pin == "A" and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], parity ^ (kind == "inverter")))
        return found

    def clock_port(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return ""
            if net in ("clk", "cfg_clk"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return ""
            cell = driver[0]
            kind = self.kind(cell)
            if kind == "gate":
                net = self.pins[cell].get("CLK")
            elif kind in ("wire", "inverter"):
                net = self.pins[cell].get("A")
            else:
                return ""
        return ""


def trace_chains(netlist, count):
    """Order of each chain from scan_in to scan_out, with the inversion up to each flop's QN."""
    chains = []
    problems = []
    for chain in range(count):
        order = []
        seen = set()
        net = "scan_in[%d]" % chain
        parity = 0
        ended = False
        while True:
            reached = netlist.fanout(net)
            flops = [entry for entry in reached if entry[0] == "flop"]
            ports = [entry for entry in reached if entry[0] == "port"]
            where = "after %s" % order[-1][0] if order else "at scan_in[%d]" % chain
            if ports and flops:
                problems.append("chain %d: %s feeds both %s and %d scan inputs" % (chain, where, ports[0][1], len(flops)))
                break
            if ports:
                if len(ports) > 1 or ports[0][1] != "scan_out[%d]" % chain:
                    problems.append("chain %d: %s reaches %s" % (chain, where, ", ".join(port[1] for port in ports)))
                    break
                parity ^= ports[0][2]
                ended = True
                break
            if len(flops) != 1:
                problems.append("chain %d: %s reaches %d scan inputs and no scan_out" % (chain, where, len(flops)))
                break
            name = flops[0][1]
            if name in seen:
                problems.append("chain %d: %s loops back to %s" % (chain, where, name))
                break
            seen.add(name)
            parity ^= flops[0][2] ^ 1
            order.append((name, parity, netlist.pins[name]["QN"]))
            net = netlist.pins[name]["QN"]
        chains.append({"order": order, "parity": parity, "complete": ended})
    return chains, problems


def read_chain_list(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError("%s: line '%s' does not hold chain, length, domain, head and tail" % (path, line))
            chain, length, domain, head, tail = fields
            listed[int(chain)] = {"length": int(length), "domain": domain,
                                  "head": head.replace("\\", ""), "tail": tail.replace("\\", "")}
    return listed


def compare_structure(netlist, chains, listed):
    problems = []
    for chain, expected in sorted(listed.items()):
        if chain >= len(chains):
            problems.append("chain %d: listed, but the netlist has no scan_in[%d]" % (chain, chain))
            continue
        order = [entry[0] for entry in chains[chain]["order"]]
        if not chains[chain]["complete"]:
            continue
        if len(order) != expected["length"]:
            problems.append("chain %d: %d flops from scan_in to scan_out, listed %d"
                            % (chain, len(order), expected["length"]))
        if order and order[0] != expected["head"]:
            problems.append("chain %d: head is %s, listed %s" % (chain, order[0], expected["head"]))
        if order and order[-1] != expected["tail"]:
            problems.append("chain %d: tail is %s, listed %s" % (chain, order[-1], expected["tail"]))
        domains = {netlist.clock_port(name) for name in order}
        if domains != {expected["domain"]}:
            problems.append("chain %d: clocked by %s, listed %s"
                            % (chain, ", ".join(sorted(domain or "no clock port" for domain in domains)),
                               expected["domain"]))
    stitched = sum(len(chain["order"]) for chain in chains)
    total = len(netlist.scan_flops())
    if stitched != total:
        problems.append("%d of %d scan flops lie on a chain" % (stitched, total))
    return problems


def swap_links(text, netlist, chains, chain, first, second):
    """The netlist with the scan inputs of two flops of one chain exchanged."""
    order = chains[chain]["order"]
    names = [order[first][0], order[second][0]]
    inputs = [netlist.pins[name]["SI"] for name in names]
    for name, new in zip(names, reversed(inputs)):
        pattern = re.compile(r"(" + re.escape(identifier(name)) + r"\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + identifier(new) + match.group(2), text, 1)
        if count != 1:
            raise ValueError("cannot find the scan input of %s" % name)
    return text


def write_bench(path, chains, watched, shifts, patterns):
    count = len(chains)
    lines = [
        "// generated by scripts/scan_shift_check.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (count - 1),
        "  wire [%d:0] scan_out;" % (count - 1),
        "  logic [%d:0] pattern [%d];" % (shifts - 1, count),
        "  logic [%d:0] seen [%d];" % (shifts - 1, count),
        "  logic [%d:0] head [%d];" % (shifts - 1, count),
        "  logic [%d:0] tail [%d];" % (shifts - 1, count),
        "",
        "  always #5 clk = !clk;",
        "",
        "  rdr dut (",
        "    .clk(clk), .cfg_clk(clk), .rst_n(1'b1), .cfg_rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),",
        "    .scan_in(scan_in), .scan_out(scan_out),",
        "    .desc_valid(1'b0), .desc_data(32'd0), .desc_ready(),",
        "    .patch_valid(1'b0), .patch_data(64'd0), .patch_ready(),",
        "    .refined_valid(), .refined_data(), .refined_ready(1'b0),",
        "    .fh_in_valid(1'b0), .fh_in_data(256'd0), .fh_out_valid(), .fh_out_data(),",
        "    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata()",
        "  );",
        "",
        "  initial begin",
    ]
    for chain in range(count):
        lines.append("    pattern[%d] = %d'h%x;" % (chain, shifts, patterns[chain]))
    lines += [
        "    for (int step = 0; step <= %d; step++) begin" % shifts,
        "      @(negedge clk);",
        "      if (step > 0) begin",
        "        for (int chain = 0; chain < %d; chain++) seen[chain][step - 1] = scan_out[chain];" % count,
    ]
    for chain, (head_net, tail_net) in sorted(watched.items()):
        lines.append("        head[%d][step - 1] = dut.%s;" % (chain, identifier(head_net)))
        lines.append("        tail[%d][step - 1] = dut.%s;" % (chain, identifier(tail_net)))
    lines += [
        "      end",
        "      if (step < %d) for (int chain = 0; chain < %d; chain++) scan_in[chain] = pattern[chain][step];"
        % (shifts, count),
        "    end",
        "    for (int chain = 0; chain < %d; chain++) begin" % count,
        "      $display(\"scan out %0d %b\", chain, seen[chain]);",
        "      $display(\"scan head %0d %b\", chain, head[chain]);",
        "      $display(\"scan tail %0d %b\", chain, tail[chain]);",
        "    end",
    ]

    # each flop's output after the last shift, in chain order
    for chain, traced in enumerate(chains):
        order = traced["order"]
        if not order:
            continue
        probes = ", ".join("dut.%s" % identifier(qn) for _, _, qn in reversed(order))
        lines.append("    $display(\"scan flops %d %%b\", {%s});" % (chain, probes))
    lines += [
        "    $display(\"scan shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bits_of(text, width):
    """Bit k of a %b print, LSB first, as '0', '1' or 'x'."""
    text = text.strip().lower().replace("z", "x")
    if len(text) != width:
        return None
    return text[::-1]


def follows(seen, sent, delay, parity):
    """True when a stream carries the bit sent delay shifts before, from the first shift that can."""
    return all(seen[step] == str(sent[step - delay + 1] ^ parity) for step in range(delay - 1, len(sent)))


def measured(seen, sent):
    for delay in range(1, len(sent) - 16):
        for parity in (0, 1):
            if follows(seen, sent, delay, parity):
                return "%d shifts%s" % (delay, " inverted" if parity else "")
    return "no delay of scan_in"


def judge(chains, listed, shifts, patterns, log):
    streams = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "scan" and fields[1] in ("out", "head", "tail", "flops"):
            streams[fields[1], int(fields[2])] = fields[3]
    if "scan shift done" not in log:
        return ["the simulation did not reach its end"]
    problems = []
    for chain, traced in enumerate(chains):
        length = len(traced["order"])
        expected = listed.get(chain, {}).get("length", length)
        sent = [(patterns[chain] >> step) & 1 for step in range(shifts)]

        # scan_out after shift k carries the bit sent at shift k - length + 1,
        # inverted once by each flop and inverter on the way
        seen = bits_of(streams.get(("out", chain), ""), shifts)
        parity = traced["parity"] ^ ((expected - length) & 1)
        if seen is None:
            problems.append("chain %d: no output stream in the simulation log" % chain)
        elif not (0 < expected < shifts and follows(seen, sent, expected, parity)):
            problems.append("chain %d: scan_out follows scan_in by %s, expected %d shifts%s"
                            % (chain, measured(seen, sent), expected, " inverted" if parity else ""))

        # the listed head takes scan_in at the first shift, the listed tail at the last
        for end, delay in (("head", 1), ("tail", expected)):
            seen = bits_of(streams.get((end, chain), ""), shifts)
            if chain not in listed:
                continue
            if seen is None:
                problems.append("chain %d: no stream of the listed %s in the simulation log" % (chain, end))
            elif not (0 < delay < shifts and (follows(seen, sent, delay, 0) or follows(seen, sent, delay, 1))):
                problems.append("chain %d: the listed %s %s follows scan_in by %s, expected %d"
                                % (chain, end, listed[chain][end], measured(seen, sent), delay))

        probes = bits_of(streams.get(("flops", chain), ""), length)
        if length and probes is None:
            problems.append("chain %d: no flop values in the simulation log" % chain)
            continue
        for position, (name, parity, _) in enumerate(traced["order"]):
            step = shifts - 1 - position
            if probes[position] != str(sent[step] ^ parity):
                problems.append("chain %d: flop %d (%s) holds %s after the shift, expected %d"
                                % (chain, position + 1, name, probes[position], sent[step] ^ parity))
                break
    return problems


def kit_models():
    if "FLOW_HOME" not in os.environ:
        raise ValueError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not models:
        raise ValueError("no cell models in %s" % folder)
    return models + [os.path.join(folder, "empty.v")]


def check(arguments, text, folder, listed):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(text)
    chains, problems = trace_chains(netlist, len(listed))
    problems += compare_structure(netlist, chains, listed)
    for chain, traced in enumerate(chains):
        order = traced["order"]
        if order:
            print("chain %2d: %4d flops, %s, %s to %s%s" % (chain, len(order), netlist.clock_port(order[0][0]) or "?",
                                                            order[0][0], order[-1][0],
                                                            ", inverting" if traced["parity"] else ""))

    # the kit models RVT cells only, so the copy names every cell's RVT twin
    renamed = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    netlist_copy = os.path.join(folder, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(renamed)

    shifts = max(len(traced["order"]) for traced in chains) + EXTRA_SHIFTS
    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(shifts) for _ in chains]
    watched = {}
    for chain, expected in listed.items():
        ends = [netlist.pins.get(expected[end], {}).get("QN") for end in ("head", "tail")]
        if None in ends:
            problems.append("chain %d: the listed head or tail is no scan flop of the netlist" % chain)
        elif chain < len(chains):
            watched[chain] = ends
    bench = os.path.join(folder, "scan_shift_tb.sv")
    write_bench(bench, chains, watched, shifts, patterns)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(kit_models() + [os.path.abspath(model) for model in arguments.macro_model]
                               + [netlist_copy, bench]) + "\n")

    command = shlex.split(arguments.simulator) + [files]
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    with open(log_path) as log:
        log_text = log.read()
    if result.returncode != 0:
        problems.append("the simulation exited with %d (%s)" % (result.returncode, log_path))
    problems += judge(chains, listed, shifts, patterns, log_text)
    return problems, chains, netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed netlist with stitched chains")
    parser.add_argument("chains", help="chain list written by the flow (chain length domain head tail)")
    parser.add_argument("--out", required=True, help="folder for the bench, the netlist copy and the log")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs a list of source files given last, with top scan_shift_tb")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted patterns")
    parser.add_argument("--self-test", action="store_true",
                        help="also run on a copy with two links of one chain swapped, which must fail")
    arguments = parser.parse_args()

    try:
        listed = read_chain_list(arguments.chains)
        with open(arguments.netlist) as handle:
            text = handle.read()
    except (OSError, ValueError) as error:
        print("scan shift check FAIL: %s" % error)
        return 1
    if not listed:
        print("scan shift check FAIL: %s lists no chain" % arguments.chains)
        return 1

    try:
        problems, chains, netlist = check(arguments, text, arguments.out, listed)
    except (OSError, ValueError) as error:
        print("scan shift check FAIL: %s" % error)
        return 1
    for problem in problems:
        print("FAIL %s" % problem)
    print("scan shift check %s: %d chains, %d flops" % ("FAIL" if problems else "PASS", len(chains),
                                                        sum(len(chain["order"]) for chain in chains)))
    if problems or not arguments.self_test:
        return 1 if problems else 0

    # a netlist with two links of the longest chain swapped must fail
    chain = max(range(len(chains)), key=lambda index: len(chains[index]["order"]))
    length = len(chains[chain]["order"])
    first, second = length // 3, 2 * length // 3
    bad = swap_links(text, netlist, chains, chain, first, second)
    print("self-test: scan inputs of flops %d and %d of chain %d swapped" % (first + 1, second + 1, chain))
    bad_problems, _, _ = check(arguments, bad, os.path.join(arguments.out, "swapped"), listed)
    for problem in bad_problems:
        print("  expected: %s" % problem)
    caught = any(problem.startswith("chain %d:" % chain) for problem in bad_problems)
    print("scan shift self-test %s" % ("PASS" if caught else "FAIL: the swapped netlist passed"))
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())

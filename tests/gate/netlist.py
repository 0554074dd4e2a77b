#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
PARTITION = "dorado_chan"


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(declaration):
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    names = [plain(name) for name in match.group(3).split(",")]
    if match.group(1) is None:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]


class Netlist:
    def __init__(self, path, module):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
        if start is None:
            sys.exit(f"{path}: no module {module}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword == "input":
                self.inputs += bits(statement[5:])
            elif keyword == "output":
                self.outputs += bits(statement[6:])
            elif keyword == "assign":
                left, right = statement[6:].split("=")
                self.alias[plain(left)] = plain(right)
            elif keyword and keyword not in ("wire", "inout"):
                self.add_cell(statement)

        # NET LOADS AND DRIVERS
        self.loads = defaultdict(list)
        self.driver = {}
        for inst, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if kind.startswith("sg13g2_") and pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_of = {self.net(port): port for port in self.outputs}

    def add_cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            return
        kind, inst, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                parts = value.strip("{}").split(",")
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = self.net(part)
            elif value:
                pins[pin] = self.net(value)
        self.cells[inst] = (kind, pins)

    def net(self, name):
        name = plain(name)
        while name in self.alias:
            name = self.alias[name]
        return name


# CHAINS
def successors(netlist, net, after_latch):
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.port_of.get(net, "").startswith("scan_out["):
            found.append(("port", netlist.port_of[net]))
        for inst, pin in netlist.loads[net]:
            kind, pins = netlist.cells[inst]
            if BUFFER.match(kind) and pin == "A":
                queue.append(pins["X"])
            elif after_latch and kind.startswith("sg13g2_and2") and "X" in pins:
                queue.append(pins["X"])
            elif SCAN_FLOP.match(kind) and pin == "SCD":
                found.append(("flop", inst))
            elif LATCH.match(kind) and pin == "D":
                found.append(("latch", inst))
            elif kind == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", f"{inst} {pin}"))
    return found


def trace(netlist, bit):
    elements = []
    net = netlist.net(f"scan_in[{bit}]")
    after_latch = False
    while True:
        found = successors(netlist, net, after_latch)
        if len(found) != 1:
            where = ", ".join(" ".join(item) for item in found) or "nothing"
            sys.exit(f"chain {bit}: after {elements[-1][1] if elements else 'scan_in'} the chain reaches {where}")
        kind, name = found[0]
        if kind in ("port", "partition"):
            return elements, kind, name
        if any(name == element[1] for element in elements):
            sys.exit(f"chain {bit}: loops back to {name}")
        elements.append((kind, name))
        net = netlist.cells[name][1].get("Q")
        after_latch = kind == "latch"
        if net is None:
            sys.exit(f"chain {bit}: {name} has no Q connection")


def write_chains(args):
    netlist = Netlist(args.netlist, args.module)
    scan_ins = [port for port in netlist.inputs if port.startswith("scan_in[")]
    chain_bits = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in scan_ins)
    lengths = []
    chained_elements = []
    with open(args.chains, "w") as chains:
        for bit in chain_bits:
            elements, end, name = trace(netlist, bit)
            chained_elements += elements
            flops = sum(1 for kind, _ in elements if kind == "flop")
            latches = len(elements) - flops
            if end == "partition":
                chains.write(f"chain {bit} scan_in[{bit}] scan_out[{bit}] through {name}\n")
                lengths.append(args.partition_length)
                continue
            if name != f"scan_out[{bit}]":
                sys.exit(f"chain {bit}: ends on {name}")
            chains.write(f"chain {bit} scan_in[{bit}] scan_out[{bit}] flops {flops} latches {latches}\n")
            for kind, inst in elements:
                chains.write(f"  {kind} {inst}\n")
            lengths.append(flops)
            print(f"chain {bit}: {flops} flops, {latches} lockup latches")
    chained = {inst for kind, inst in chained_elements if kind == "flop"}
    scan_flops = [inst for inst, (kind, _) in netlist.cells.items() if SCAN_FLOP.match(kind)]
    unchained = sorted(inst for inst in scan_flops if inst not in chained)
    if unchained:
        sys.exit(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    with open(args.lengths, "w") as table:
        table.writelines(f"{length:x}\n" for length in lengths)


# Q DELAYS
# Every flop whose Q is data gets 0.1 ns from its clock, so a zero-delay model never lets a flop that is clocked
# later in the same time step take the new value. A flop that makes a clock (the AXI divider) keeps 0 ns, or its
# domain would take the core domain's new values.
def clock_sources(netlist):
    sources = set()
    seen = set()
    queue = []
    for inst, (kind, pins) in netlist.cells.items():
        for pin in ("CLK", "GATE_N", "GATE"):
            if pin in pins and (FLOP.match(kind) or LATCH.match(kind) or (CLOCK_GATE.match(kind) and pin == "CLK")):
                queue.append(pins[pin])
    while queue:
        net = queue.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        inst, _ = netlist.driver[net]
        kind, pins = netlist.cells[inst]
        if FLOP.match(kind) or LATCH.match(kind):
            sources.add(inst)
        elif CLOCK_GATE.match(kind):
            queue.append(pins["CLK"])
        else:
            queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return sources


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Icarus splits an SDF instance name at every dot, escaped or not, so the simulation copy of the netlist has
# underscores in place of the dots inside escaped names (from generate blocks).
def write_simulation(args):
    text = open(args.netlist).read()
    with open(args.copy, "w") as copy:
        copy.write(re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "_"), text))
    netlist = Netlist(args.copy, args.module)
    sources = clock_sources(netlist)
    with open(args.sdf, "w") as sdf:
        sdf.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "{args.module}")\n(DIVIDER .)\n(TIMESCALE 1ns)\n')
        for inst, (kind, pins) in sorted(netlist.cells.items()):
            if not FLOP.match(kind) or inst in sources:
                continue
            paths = "".join(f" (IOPATH (posedge CLK) {pin} (0.1) (0.1))" for pin in ("Q", "Q_N") if pin in pins)
            if paths:
                sdf.write(f'(CELL (CELLTYPE "{kind}") (INSTANCE {sdf_name(inst)})\n (DELAY (ABSOLUTE{paths})))\n')
        sdf.write(")\n")
    for inst in sorted(sources):
        print(f"clock source without Q delay: {inst}")


# X SOURCES
def write_probe(args):
    netlist = Netlist(args.netlist, args.module)
    with open(args.probe, "w") as probe:
        probe.write("// Generated by tests/gate/netlist.py probe.\n")
        probe.write("module xprop_probe;\n  task dump_unknown;\n    begin\n")
        for inst, (kind, pins) in sorted(netlist.cells.items()):
            if (FLOP.match(kind) or LATCH.match(kind)) and "Q" in pins:
                path = f"{args.scope}.\\{inst} .Q"
                probe.write(f'      if ($isunknown({path})) $display("XREG %s", "{inst}");\n')
        probe.write("    end\n  endtask\nendmodule\n")


def cone(netlist, net):
    registers = set()
    others = set()
    seen = set()
    queue = [net]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            others.add(net if net in netlist.inputs or "'" in net else f"{net} (pin of a macro)")
            continue
        inst, _ = netlist.driver[net]
        kind, pins = netlist.cells[inst]
        if FLOP.match(kind) or LATCH.match(kind):
            registers.add(inst)
        else:
            queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return registers, others


def trace_unknown(args):
    netlist = Netlist(args.netlist, args.module)
    outputs = []
    unknown = set()
    for line in open(args.log):
        words = line.split()
        if words[:1] == ["XOUT"]:
            outputs.append(words[1])
        elif words[:1] == ["XREG"]:
            unknown.add(words[1])
    for port in outputs:
        registers, others = cone(netlist, netlist.net(port))
        frontier = sorted(registers & unknown)
        print(f"{port}: unknown registers in its input cone: {', '.join(frontier) or 'none'}")
        if others:
            print(f"  it also depends on {', '.join(sorted(others))}")
        roots = set()
        seen = set(frontier)
        while frontier:
            inst = frontier.pop()
            feeding = set()
            for pin, net in netlist.cells[inst][1].items():
                if pin not in OUTPUT_PINS:
                    feeding |= cone(netlist, net)[0] & unknown
            if not feeding - {inst}:
                roots.add(inst)
            for other in feeding - seen:
                seen.add(other)
                frontier.append(other)
        print(f"  source registers (no unknown register behind them): {', '.join(sorted(roots)) or 'none'}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("chains")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("chains")
command.add_argument("lengths")
command.add_argument("--partition-length", type=int, default=0)
command.set_defaults(run=write_chains)
command = commands.add_parser("simulation")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("copy")
command.add_argument("sdf")
command.set_defaults(run=write_simulation)
command = commands.add_parser("probe")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("probe")
command.add_argument("scope")
command.set_defaults(run=write_probe)
command = commands.add_parser("xtrace")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("log")
command.set_defaults(run=trace_unknown)
args = parser.parse_args()
args.run(args)

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

FLOP = re.compile(r"sg13g2_s?dfr")
BUFFER = re.compile(r"sg13g2_buf_")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
TIE_PINS = {"L_HI": 1, "L_LO": 0}


# NETLIST
# A Yosys netlist after splitnets: one module per definition, bus ports, escaped names for split bits.
def strip_attributes(text):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text, separator):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return escaped(text[1:].strip())
    return text


# OpenDB keeps the brackets of an escaped Verilog name behind a backslash, and a bit of a bus without one.
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        self.widths = {}
        self.cells = []
        self.assigns = []
        for statement in split_top_level(body, ";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
                for name in match.group(4).split(","):
                    name = identifier(name)
                    if match.group(2) is not None:
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if keyword != "wire":
                        self.ports.append((keyword, name))
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.bits(left), self.bits(right)))
            else:
                match = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if match is None:
                    sys.exit(f"module {name}: cannot read '{statement[:80]}'")
                pins = {}
                for connection in split_top_level(match.group(3), ","):
                    connection = connection.strip()
                    if not connection:
                        continue
                    pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                    pins[pin.group(1)] = self.bits(pin.group(2))
                self.cells.append((identifier(match.group(1)), identifier(match.group(2)), pins))

    # Expands an expression into single bits, most significant first: a name, a bit of a bus, a
    # concatenation or a constant.
    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            found = []
            for part in split_top_level(text[1:-1], ","):
                found += self.bits(part)
            return found
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3)
            value = int(digits, 2 if constant.group(2) == "b" else 16) if re.match(r"^[0-9a-fA-F]+$", digits) else 0
            return [("const", (value >> index) & 1) for index in range(width - 1, -1, -1)]
        if text.startswith("\\"):
            return [("net", escaped(text[1:].strip()))]
        select = re.match(r"(\w+)\s*\[(\d+)\]$", text)
        if select:
            return [("net", f"{select.group(1)}[{select.group(2)}]")]
        ranged = re.match(r"(\w+)\s*\[(\d+):(\d+)\]$", text)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [("net", f"{ranged.group(1)}[{index}]") for index in range(high, low + step, step)]
        if text in self.widths:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return [("net", f"{text}[{index}]") for index in range(high, low + step, step)]
        return [("net", text)]

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    text = strip_attributes(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(identifier(match.group(1)), match.group(3))
        modules[module.name] = module
    return modules


def find_instance(modules, top, path):
    module = modules[top]
    parent_bits = None
    for step in path.split("/"):
        for master, name, pins in module.cells:
            if name == step and master in modules:
                parent_bits = pins
                module = modules[master]
                break
        else:
            sys.exit(f"no instance {path} under {top}")
    return module, parent_bits


# FLATTEN
# Every leaf cell under the instance, with its pins on flat nets. A net that reaches the instance's ports is
# named by the port bit (port:NAME), a constant as const:0 or const:1, and any other net by its path.
def flatten(modules, module, prefix, binding, cells):
    aliases = dict(binding)

    def resolve(bit):
        kind, value = bit
        if kind == "const":
            return f"const:{value}"
        while value in aliases and aliases[value] != value:
            target = aliases[value]
            if not isinstance(target, str) or target.startswith(("port:", "const:", "net:")):
                return target
            value = target
        return f"net:{prefix}{value}"

    for left, right in module.assigns:
        for target, source in zip(left, right):
            if target[0] == "net":
                aliases[target[1]] = resolve(source)
    for master, name, pins in module.cells:
        if master in modules:
            child = modules[master]
            child_binding = {}
            for port_kind, port in child.ports:
                connected = pins.get(port, [])
                for port_bit, bit in zip(child.port_bits(port), connected):
                    child_binding[port_bit] = resolve(bit)
            flatten(modules, child, f"{prefix}{name}/", child_binding, cells)
            continue
        flat_pins = {}
        for pin, connected in pins.items():
            if len(connected) == 1:
                flat_pins[pin] = resolve(connected[0])
        cells.append({"name": prefix + name, "master": master, "pins": flat_pins})
    return cells


# ABC BUFFERS
# The flow removes the buffers that synthesis leaves (REMOVE_ABC_BUFFERS), so their nets are merged here too.
# A buffer between two port bits is kept, since it is the only cell of that path.
def remove_buffers(cells):
    merged = {}

    def final(net):
        while net in merged:
            net = merged[net]
        return net

    kept = []
    for cell in cells:
        pins = cell["pins"]
        if BUFFER.match(cell["master"]) and "A" in pins and "X" in pins:
            source, sink = final(pins["A"]), final(pins["X"])
            if not sink.startswith("port:"):
                merged[sink] = source
                continue
            if not source.startswith(("port:", "const:")):
                merged[source] = sink
                continue
        kept.append(cell)
    for cell in kept:
        cell["pins"] = {pin: final(net) for pin, net in cell["pins"].items()}
    return kept


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    return areas


def summary(cells, areas):
    masters = Counter(cell["master"] for cell in cells)
    area = sum(areas.get(cell["master"], 0.0) for cell in cells)
    flops = sum(count for master, count in masters.items() if FLOP.match(master))
    flop_area = sum(areas[master] * count for master, count in masters.items() if FLOP.match(master))
    buffers = sum(count for master, count in masters.items() if BUFFER.match(master))
    buffer_area = sum(areas[master] * count for master, count in masters.items() if BUFFER.match(master))
    return {
        "cells": len(cells), "area": round(area, 1), "flops": flops, "flop_area": round(flop_area, 1),
        "buffers": buffers, "buffer_area": round(buffer_area, 1),
        "cells_without_buffers": len(cells) - buffers, "area_without_buffers": round(area - buffer_area, 1),
        "masters": dict(sorted(masters.items())),
    }


# REGISTER GROUPS
# Flop names as Yosys writes them (history[3][7]$_DFF_PN0_), grouped by the RTL register.
def register_groups(cells, areas, prefix):
    groups = Counter()
    group_area = Counter()
    for cell in cells:
        if not FLOP.match(cell["master"]):
            continue
        name = cell["name"][len(prefix):]
        register = re.split(r"\\\[|\$", name)[0]
        groups[register] += 1
        group_area[register] += areas.get(cell["master"], 0.0)
    return {name: (groups[name], round(group_area[name], 1)) for name in sorted(groups)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["stats", "export"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dorado_chan")
    parser.add_argument("--instance", default="u_resampler")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--keep-buffers", action="store_true")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    module, parent_pins = find_instance(modules, args.top, args.instance)
    binding = {bit: f"port:{bit}" for kind, port in module.ports for bit in module.port_bits(port)}
    cells = flatten(modules, module, f"{args.instance}/", binding, [])

    if args.command == "stats":
        areas = lef_areas(args.lef)
        result = summary(cells, areas)
        result["module"] = module.name
        result["registers"] = register_groups(cells, areas, f"{args.instance}/")
        json.dump(result, sys.stdout, indent=1)
        print()
        return

    if not args.keep_buffers:
        cells = remove_buffers(cells)

    # The stage scripts read plain Tcl: one port bit or one cell a line, names in braces so that the backslashes
    # of escaped names stay as OpenDB spells them.
    with open(args.out, "w") as out:
        out.write(f"set rs_module {{{module.name}}}\n")
        for kind, port in module.ports:
            for bit, connected in zip(module.port_bits(port), parent_pins.get(port, [])):
                parent = connected[1] if connected[0] == "net" else f"const:{connected[1]}"
                out.write(f"lappend rs_ports {{{bit}}} {kind} {{{parent}}}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"lappend rs_cells {{{cell['name']}}} {cell['master']} {{{pins}}}\n")
    print(f"{args.instance}: {len(cells)} cells written to {args.out}")

if __name__ == "__main__":
    main()

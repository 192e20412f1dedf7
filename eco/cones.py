#!/usr/bin/env python3
"""Edit list of a functional ECO

Compares the synthesized netlists of the base and of the patched RTL, finds
the register inputs whose function changed and the new registers, and writes
the cells that must be added to the routed base, as JSON.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter

OUTPUT_PINS_MACRO = ("A_DOUT", "B_DOUT")


# Liberty: pin directions, functions and sequential cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
        flip_flop = bool(re.search(r'\bff\s*\(', body)) and "clock_gating_integrated_cell" not in body
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "flip_flop": flip_flop, "pins": pins}
    if not cells:
        sys.exit(f"cones: no cells in {path}")
    return cells


# A constant one is the all-ones word, so it is a name bound to the mask
def python_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"(?<![\w])1(?![\w])", "ONES", code)
    if not re.fullmatch(r"[\w\s&|^~()]*", code):
        sys.exit(f"cones: unparsed Liberty function {expression}")
    return code


def is_flip_flop(library, cell):
    return cell in library and library[cell]["flip_flop"]


# Structural netlist as Yosys writes it
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', text, re.M):
        direction, high, low, name = match.groups()
        name = plain(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{width - 1 - position}]"] = bit
            elif value:
                pins[pin.group(1)] = plain(value)
        instances[plain(name)] = (cell, pins)
    if not instances:
        sys.exit(f"cones: no instances in {path}")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"cones: {path} has assign statements, which this script does not read")
    return ports, instances


class Design:
    def __init__(self, path, library, width):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_output(self, cell, pin):
        if cell.startswith("RM_"):
            return pin.startswith(OUTPUT_PINS_MACRO)
        if cell not in self.library:
            sys.exit(f"cones: cell {cell} is not in the Liberty")
        base = pin.split("[")[0]
        direction = self.library[cell]["pins"].get(base, (None, None))[0]
        if direction is None:
            sys.exit(f"cones: pin {pin} of {cell} is not in the Liberty")
        return direction == "output"

    def boundary(self, net):
        """Kind of source of a net: port, sequential or macro output, or None for logic."""
        if net not in self.driver:
            return "port" if self.ports.get(net) == "input" else "undriven"
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell.startswith("RM_") or self.library[cell]["sequential"]:
            return "state"
        return None

    def source_key(self, net):
        kind = self.boundary(net)
        if kind in ("port", "undriven"):
            return f"{kind}:{net}"
        name, pin = self.driver[net]
        return f"state:{name}/{pin}"

    # Simulate with the same random word on each same-named source
    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            kind = self.boundary(current)
            if kind is not None:
                if kind == "undriven":
                    self.values[current] = 0
                else:
                    digest = hashlib.shake_256(self.source_key(current).encode()).digest(self.width // 8)
                    self.values[current] = int.from_bytes(digest, "little")
                continue
            name, out_pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {pin: net for pin, net in pins.items() if pin != out_pin and not self.is_output(cell, pin)}
            if not expanded:
                if current in active:
                    sys.exit(f"cones: combinational loop through {current}")
                active.add(current)
                stack.append((current, True))
                stack.extend((net, False) for net in inputs.values() if net not in self.values)
                continue
            active.discard(current)
            function = self.library[cell]["pins"][out_pin][1]
            if function is None:
                sys.exit(f"cones: output {out_pin} of {cell} has no function")
            scope = {pin: self.values[net] for pin, net in inputs.items()}
            scope["ONES"] = self.mask
            self.values[current] = eval(python_function(function), {}, scope) & self.mask

        return self.values[net]

    # Sources in the fan-in of a net
    def support(self, net):
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind = self.boundary(current)
            if kind == "undriven":
                continue
            if kind is not None:
                sources.add(self.source_key(current))
                continue
            name, out_pin = self.driver[current]
            cell, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if pin != out_pin)
        return sources

    # Value over every assignment of the given sources, one bit each
    def exact(self, net, order):
        size = 1 << len(order)
        patterns = {}
        for index, key in enumerate(order):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            length = 2 * block
            while length < size:
                pattern |= pattern << length
                length *= 2
            patterns[key] = pattern
        mask = (1 << size) - 1
        values = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            kind = self.boundary(current)
            if kind == "undriven":
                values[current] = 0
                continue
            if kind is not None:
                values[current] = patterns[self.source_key(current)]
                continue
            name, out_pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {pin: net for pin, net in pins.items() if pin != out_pin}
            if not expanded:
                stack.append((current, True))
                stack.extend((net, False) for net in inputs.values() if net not in values)
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            scope["ONES"] = mask
            values[current] = eval(python_function(self.library[cell]["pins"][out_pin][1]), {}, scope) & mask
        return values[net]

    def endpoints(self):
        """Input pins of sequential cells and macros, and output ports."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("RM_") or self.library[cell]["sequential"]:
                for pin, net in pins.items():
                    if not self.is_output(cell, pin):
                        points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[(port, "")] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed base database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_clip")
    parser.add_argument("--exact-limit", type=int, default=22, help="most sources of a net that is reused")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(arguments.base, library, arguments.bits)
    patched = Design(arguments.patched, library, arguments.bits)
    print(f"cones: base {len(base.instances)} instances, patched {len(patched.instances)}")

    # Nets of the routed base, by name
    routed_ports, routed_instances = read_netlist(arguments.routed)
    routed_nets = set(routed_ports)
    for cell, pins in routed_instances.values():
        routed_nets.update(pins.values())

    # Sources that only the patched netlist has
    new_sources = set()
    for name, (cell, pins) in patched.instances.items():
        if name not in base.instances:
            for pin, net in pins.items():
                if patched.is_output(cell, pin):
                    new_sources.add(patched.source_key(net))
    depends = {}

    def depends_on_new(net):
        if net not in depends:
            depends[net] = bool(patched.support(net) & new_sources)
        return depends[net]

    # Compare every endpoint
    # An endpoint with a new source in its fan-in counts as changed. The
    # others are compared on random words, and the equivalence check of the
    # result proves the ones taken as unchanged.
    base_points = base.endpoints()
    changed = []
    for point, net in sorted(patched.endpoints().items()):
        name, pin = point
        if point not in base_points:
            changed.append(point)
        elif patched.value(net) != base.value(base_points[point]) or depends_on_new(net):
            changed.append(point)
    removed = sorted(set(base_points) - set(patched.endpoints()))
    if removed:
        sys.exit(f"cones: endpoints of the base are gone in the patched netlist, first {removed[0]}")
    new_registers = sorted({name for name, pin in changed if name not in base.instances})
    print(f"cones: {len(changed)} endpoints changed, {len(new_registers)} new registers")
    for point in changed:
        print(f"cones:   {point[0]}/{point[1]}" if point[1] else f"cones:   port {point[0]}")

    # Base nets that the routed database still holds, by function
    reusable = {}
    for net in sorted(base.driver):
        if net in routed_nets and base.boundary(net) is None:
            reusable.setdefault(base.value(net), net)
    for net in sorted(routed_nets):
        if net in base.driver and base.boundary(net) == "state":
            reusable.setdefault(base.value(net), net)

    # Prove a patched net equal to a base net over all values of its sources
    def same_function(net, base_net):
        sources = patched.support(net)
        if sources & new_sources or sources != base.support(base_net) or len(sources) > arguments.exact_limit:
            return False
        order = sorted(sources)
        return patched.exact(net, order) == base.exact(base_net, order)

    # Copy the changed cones, reusing a base net wherever one has the function
    cells = []
    new_nets = []
    mapped = {}
    counter = Counter()

    def fresh_net(net):
        if net in routed_nets:
            counter["net"] += 1
            name = f"{arguments.prefix}_net_{counter['net']}"
        else:
            name = net
        new_nets.append(db_name(name))
        return db_name(name)

    def map_net(net):
        if net in mapped:
            return mapped[net]
        kind = patched.boundary(net)
        if kind == "port":
            mapped[net] = db_name(net)
            return mapped[net]
        if kind == "undriven":
            sys.exit(f"cones: undriven net {net} in a changed cone")
        name, out_pin = patched.driver[net]
        cell, pins = patched.instances[name]
        if kind == "state":
            if name in base.instances:
                base_cell, base_pins = base.instances[name]
                base_net = base_pins.get(out_pin)
                if base_net is None or base_net not in routed_nets:
                    sys.exit(f"cones: {name}/{out_pin} has no net in the routed base")
                mapped[net] = db_name(base_net)
            else:
                mapped[net] = fresh_net(net)
            return mapped[net]
        base_net = reusable.get(patched.value(net))
        if base_net is not None and same_function(net, base_net):
            mapped[net] = db_name(base_net)
            counter["reused"] += 1
            return mapped[net]
        mapped[net] = fresh_net(net)
        counter["cell"] += 1
        cell_name = f"{arguments.prefix}_{counter['cell']}"
        connections = {}
        for pin, input_net in sorted(pins.items()):
            if pin == out_pin:
                connections[pin] = mapped[net]
            else:
                connections[pin] = map_net(input_net)
        cells.append({"name": cell_name, "master": cell, "pins": connections,
                      "source": name})
        return mapped[net]

    # Peers: base flip-flops whose pin carries the same function
    # Clock gates and latches are left out, so that a new flip-flop joins a
    # leaf net of the tree and never a net above the leaf level.
    peer_index = {}
    for (name, pin), net in base_points.items():
        cell = base.instances[name][0] if name in base.instances else ""
        if pin in ("CLK", "RESET_B", "SET_B") and is_flip_flop(library, cell):
            peer_index.setdefault((pin, base.value(net)), []).append(name)

    registers = []
    rewire = []
    for name in new_registers:
        cell, pins = patched.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if patched.is_output(cell, pin):
                connections[pin] = map_net(net)
            elif pin in ("CLK", "RESET_B", "SET_B"):
                peers = peer_index.get((pin, patched.value(net)), [])
                if not peers:
                    sys.exit(f"cones: no base register shares {pin} with {name}")
                connections[pin] = {"near": [[db_name(peer), pin] for peer in sorted(peers)]}
            else:
                connections[pin] = map_net(net)
        registers.append({"name": db_name(name), "master": cell, "pins": connections})
    for name, pin in changed:
        if name in new_registers:
            continue
        if not pin:
            sys.exit(f"cones: output port {name} changed, which this ECO does not handle")
        cell = patched.instances[name][0]
        if pin in ("CLK", "RESET_B", "SET_B") or cell.startswith("RM_") or not re.match(r"sg13g2_dfrbpq?_", cell):
            sys.exit(f"cones: changed pin {pin} of {name} ({cell}) is not a flip-flop's data input")
        rewire.append({"inst": db_name(name), "pin": pin, "net": map_net(patched.instances[name][1][pin])})

    masters = Counter(cell["master"] for cell in cells)
    print(f"cones: {len(cells)} new cells, {counter['reused']} base nets reused, {len(registers)} new registers, "
          f"{len(rewire)} pins rewired")
    for master, count in sorted(masters.items()):
        print(f"cones:   {master} {count}")
    edits = {"new_nets": sorted(set(new_nets)), "cells": cells, "registers": registers, "rewire": rewire}
    with open(arguments.out, "w") as stream:
        json.dump(edits, stream, indent=1)
    print(f"cones: wrote {arguments.out}")


if __name__ == "__main__":
    main()

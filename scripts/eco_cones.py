#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
GATE_NAME = re.compile(r"^_\d+_$")


def plain(name):
    """Name of an instance or net as the layout database holds it"""
    name = name.lstrip("\\")
    name = name.replace("[", "__").replace("]", "__")
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def block_directions(lef_path):
    """Pin directions of a hardened block from its LEF"""
    directions = {}
    pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[pin] = words[1]
    return directions


class Netlist:
    def __init__(self, path, block_pins):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, rest in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M | re.S):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name.strip(), bit)] = direction
            else:
                for name in rest.split(","):
                    self.ports[name.strip()] = direction
        self.insts = {}
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if cell in ("input", "output", "inout", "wire", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    connections[pin] = net
            self.insts[name] = (cell, connections)
        self.block_pins = block_pins
        self.driver = {}
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit("eco: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        self.memo = {}

    def is_output(self, cell, pin):
        if cell in self.block_pins:
            return self.block_pins[cell].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    def is_boundary(self, name):
        cell = self.insts[name][0]
        return cell in self.block_pins or SEQUENTIAL.match(cell) or not GATE_NAME.match(name)

    def reaches(self, net, targets, seen=None):
        """Tell whether the cone that drives a net reads one of the targets"""
        if seen is None:
            seen = set()
        if net in seen:
            return False
        seen.add(net)
        name, pin = self.driver[net]
        if name == "PORT":
            return False
        if name in targets:
            return True
        if self.is_boundary(name):
            return False
        cell, connections = self.insts[name]
        return any(self.reaches(n, targets, seen) for p, n in connections.items() if not self.is_output(cell, p))

    def endpoints(self):
        """Every boundary input pin but clocks, and every output port"""
        points = {}
        for name, (cell, connections) in self.insts.items():
            if not self.is_boundary(name):
                continue
            for pin, net in connections.items():
                if self.is_output(cell, pin) or pin == "CLK":
                    continue
                points[(plain(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("PORT", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--differing", required=True, help="endpoints that differ, one INSTANCE PIN a line")
    parser.add_argument("--block", action="append", default=[], help="NAME=LEF of a hardened block")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block_pins = {}
    for item in args.block:
        name, lef = item.split("=", 1)
        block_pins[name] = block_directions(lef)

    released = Netlist(args.released, block_pins)
    patched = Netlist(args.patched, block_pins)
    print("eco: released netlist %d cells, patched %d cells" % (len(released.insts), len(patched.insts)))

    # Name the new registers
    released_names = {plain(name) for name in released.insts}
    new_registers = sorted(name for name in patched.insts
                           if patched.is_boundary(name) and plain(name) not in released_names)
    for name in new_registers:
        if not SEQUENTIAL.match(patched.insts[name][0]):
            sys.exit("eco: new boundary cell %s is not a register" % name)
    new_register_names = {plain(name) for name in new_registers}

    # Take the endpoints that the comparison found different, and those whose
    # cone reads a new register, which the comparison could not pair
    new_points = patched.endpoints()
    changed = set()
    for line in open(args.differing):
        instance, pin = line.split()
        point = (plain(instance), pin)
        if point not in new_points:
            sys.exit("eco: differing point %s %s is no endpoint" % (instance, pin))
        changed.add(point)
    for point, net in new_points.items():
        if point[0] in new_register_names or patched.reaches(net, set(new_registers)):
            changed.add(point)
    changed = sorted(changed)
    if any(point[0] == "PORT" for point in changed):
        sys.exit("eco: an output port's cone changed: %s" % [p for p in changed if p[0] == "PORT"])
    changed_registers = sorted({point[0] for point in changed} - new_register_names)
    print("eco: %d new registers, %d changed endpoints on %d released cells" %
          (len(new_registers), len(changed) - sum(1 for p in changed if p[0] in new_register_names),
           len(changed_registers)))

    # Collect the gates of the changed cones
    gates = set()
    stack = [new_points[point] for point in changed]
    for name in new_registers:
        cell, connections = patched.insts[name]
        stack.extend(net for pin, net in connections.items() if not patched.is_output(cell, pin) and pin != "CLK")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = patched.driver[net]
        if name == "PORT" or patched.is_boundary(name):
            continue
        gates.add(name)
        cell, connections = patched.insts[name]
        stack.extend(n for p, n in connections.items() if not patched.is_output(cell, p))

    # Refer to a net as the database will find it
    def reference(net):
        name, pin = patched.driver[net]
        if name == "PORT":
            return "port %s" % net
        if name in gates or name in new_registers:
            return "new %s%s" % (args.prefix, plain(net))
        return "pin %s %s" % (plain(name), pin)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (args.released, args.patched))
        out.write("set eco_registers {\n")
        for name in new_registers:
            cell, connections = patched.insts[name]
            pins = " ".join("%s {%s}" % (pin, reference(net) if pin != "CLK" else "clock " + net)
                            for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (plain(name), cell, pins))
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            cell, connections = patched.insts[name]
            pins = " ".join("%s {%s}" % (pin, reference(net)) for pin, net in sorted(connections.items()))
            out.write("  {%s%s %s {%s}}\n" % (args.prefix, plain(name), cell, pins))
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for point in changed:
            if point[0] in new_register_names:
                continue
            out.write("  {%s %s {%s}}\n" % (point[0], point[1], reference(new_points[point])))
        out.write("}\n")
    print("eco: %d gates to copy, %d endpoints to move, written to %s" %
          (len(gates), len(changed) - sum(1 for p in changed if p[0] in new_register_names), args.out))
    for name in changed_registers:
        print("eco: changed cone at %s" % name)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cones of logic whose function differs between two synthesized netlists.

Registers, macros and pads keep their names from one synthesis to the next,
while gates and nets do not, and synthesis restructures logic far from a
change. Each endpoint (an input pin of a register, macro or pad) is therefore
compared by its function of the named start points: every start point gets
the same random vector in both netlists, the gates are evaluated from their
Liberty functions, and an endpoint whose vectors differ has changed. Equal
vectors are no proof; the ECO's routed netlist is proved against the patched
RTL afterwards. The gates of the changed endpoints' new cones are written as
a Tcl plan for the ECO script.
"""

import argparse
import random
import re
import sys

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
CONSTANT = re.compile(r"\d*'[bh]([01])")
WIDTH = 1024


def read_liberty(paths):
    """Pin directions and output functions of every cell, and whether it holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "state": False})
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                    cell["state"] = True
    return cells


def direction(cells, master, pin):
    pins = cells[master]["pins"]
    return pins.get(pin) or pins.get(pin.split("[")[0])


class Function:
    """A Liberty function, parsed once: ! and ' negate, * & and space are AND, ^ XOR, + | OR."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&^+|()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            sys.exit(f"eco_cone: can't read the Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            tree = ("not", self.parse_not())
        elif self.peek() == "(":
            self.take()
            tree = self.parse_or()
            if self.take() != ")":
                sys.exit("eco_cone: unbalanced Liberty function")
        else:
            token = self.take()
            tree = ("constant", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def evaluate(self, values, mask, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "constant":
            return mask if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(values, mask, tree[1]) & mask
        left = self.evaluate(values, mask, tree[1])
        right = self.evaluate(values, mask, tree[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def read_netlist(path):
    """Ports, instances and their connections of a flat structural netlist."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    aliases = {}
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words[1], re.S)
            names = width.group(3) if width else words[1]
            for name in names.split(","):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name.strip()}[{bit}]"] = words[0]
                else:
                    ports[name.strip()] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            target, source = words[1].split("=", 1)
            aliases[target.strip()] = source.strip()
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"eco_cone: can't read the statement '{statement[:80]}' in {path}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.strip()
        instances[name] = (master, connections)
    return ports, instances, aliases


class Design:
    def __init__(self, path, cells, functions):
        self.ports, self.instances, self.alias = read_netlist(path)
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                sys.exit(f"eco_cone: no Liberty view of {master} ({name})")
            for pin, net in connections.items():
                if direction(cells, master, pin) == "output":
                    self.driver[self.resolve(net)] = (name, pin)
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_gate(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return not cell["state"] and bool(cell["functions"]) and not master.startswith("sg13g2_IOPad")

    def inputs(self, name):
        master, connections = self.instances[name]
        return {pin: self.resolve(net) for pin, net in connections.items()
                if direction(self.cells, master, pin) == "input"}

    def source(self, net):
        """Start point of a net that no gate drives: a named pin, a port or a constant."""
        constant = CONSTANT.fullmatch(net)
        if constant:
            return "constant " + constant.group(1)
        if net in self.driver:
            name, pin = self.driver[net]
            return f"pin {name}/{pin}"
        if net in self.ports:
            return f"port {net}"
        return "open"

    def value(self, net, start_values, mask):
        """Bit-parallel value of a net over the random start vectors."""
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or not self.is_gate(driver[0]):
                source = self.source(current)
                if source.startswith("constant"):
                    self.values[current] = mask if source.endswith("1") else 0
                else:
                    self.values[current] = start_values(source)
                stack.pop()
                continue
            name, pin = driver
            inputs = self.inputs(name)
            pending = [input_net for input_net in inputs.values() if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.instances[name][0]
            function = self.functions[(master, pin)]
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[current] = function.evaluate(values, mask)
            stack.pop()
        return self.values[self.resolve(net)]

    def endpoints(self):
        """Every input pin of a register, macro or pad."""
        points = {}
        for name in self.instances:
            if self.is_gate(name):
                continue
            for pin, net in self.inputs(name).items():
                points[f"{name}/{pin}"] = net
        return points

    def cone(self, net):
        """Gates of a net's fan-in back to the start points, outputs first."""
        gates = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None or not self.is_gate(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            gates.append(driver[0])
            stack.extend(self.inputs(driver[0]).values())
        return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the frozen design")
    parser.add_argument("new", help="netlist of the patched design")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    functions = {}
    for master, cell in cells.items():
        for pin, text in cell["functions"].items():
            functions[(master, pin)] = Function(text)
    old = Design(args.old, cells, functions)
    new = Design(args.new, cells, functions)

    # One random vector for each start point, shared by both netlists
    generator = random.Random(args.seed)
    mask = (1 << WIDTH) - 1
    vectors = {}

    def start_values(source):
        if source == "open":
            sys.exit("eco_cone: a gate input that nothing drives")
        if source not in vectors:
            vectors[source] = generator.getrandbits(WIDTH)
        return vectors[source]

    old_points = old.endpoints()
    new_points = new.endpoints()
    report = []
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    for point in only_old:
        report.append(f"endpoint only in the frozen netlist: {point}")
    for point in only_new:
        report.append(f"endpoint only in the patched netlist: {point}")

    common = sorted(set(old_points) & set(new_points))
    changed = [point for point in common
               if old.value(old_points[point], start_values, mask) != new.value(new_points[point], start_values, mask)]
    report.append(f"endpoints compared: {len(common)} on {WIDTH} random vectors, changed: {len(changed)}")

    # Gates of the new cones, their internal nets and their start points
    gates = []
    for point in changed:
        for gate in new.cone(new_points[point]):
            if gate not in gates:
                gates.append(gate)
    internal = set()
    for gate in gates:
        master, connections = new.instances[gate]
        for pin, net in connections.items():
            if direction(cells, master, pin) == "output":
                internal.add(new.resolve(net))

    # Names in the plan go without Verilog's escape, as the database holds them
    def plain(name):
        return "{" + name.lstrip("\\") + "}"

    def connection(net):
        net = new.resolve(net)
        if net in internal:
            return f"net {plain(net)}"
        kind, _, name = new.source(net).partition(" ")
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            return f"pin {plain(instance)} {pin}"
        return f"{kind} {plain(name)}"

    plan = ["# Written by scripts/eco_cone.py from the frozen and the patched synthesized netlists",
            f"set eco_changed_endpoints {len(changed)}",
            "set eco_gates {"]
    for gate in gates:
        master, connections = new.instances[gate]
        pins = " ".join(f"{{{pin} {direction(cells, master, pin)} {connection(net)}}}"
                        for pin, net in sorted(connections.items()))
        plan.append(f"    {{{plain(gate)} {master} {{{pins}}}}}")
        report.append(f"gate {gate} ({master}): " + ", ".join(
            f"{pin} {connection(net)}" for pin, net in sorted(connections.items())))
    plan.append("}")
    plan.append("set eco_endpoints {")
    for point in changed:
        target = connection(new_points[point])
        instance, _, pin = point.rpartition("/")
        plan.append(f"    {{{plain(instance)} {pin} {target}}}")
        report.append(f"endpoint {point}: now {target} through {len(new.cone(new_points[point]))} gates, "
                      f"was {old.source(old.resolve(old_points[point])) if not old.cone(old_points[point]) else 'a cone of ' + str(len(old.cone(old_points[point]))) + ' gates'}")
    plan.append("}")

    with open(args.plan, "w") as stream:
        stream.write("\n".join(plan) + "\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    if only_old or only_new:
        sys.exit("eco_cone: the netlists differ in their endpoints, which a change of gates can't make")


if __name__ == "__main__":
    main()

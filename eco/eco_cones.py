#!/usr/bin/env python3
"""Functional patch of the top: the logic of every register whose next state differs
between the released and the patched synthesis, written as edits for the routed database."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")
WORDS = 65536


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(paths):
    """Output functions of the library's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            name, body = cell.groups()
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                functions.setdefault(name, {})[pin.group(1)] = expression
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "module", "endmodule"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\((\\\S+ |[^()]*)\)", pins):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = net
            else:
                connections[pin.group(1)] = value.lstrip("\\")
        cells[name.lstrip("\\")] = (kind, connections)
    return cells, ports


def base(name):
    return name.split("$")[0]


def is_gate(kind, name):
    return kind.endswith(("_R", "_L", "_SL")) and not kind.startswith(SEQUENTIAL) \
        and "clock_mux" not in name and ".u_bypass" not in name and ".u_merge" not in name


class Netlist:
    def __init__(self, path, directions, functions):
        self.cells, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (kind, connections) in self.cells.items():
            pins = directions.get(kind)
            if pins is None:
                sys.exit(f"eco_cones: no LEF for {kind}")
            for pin, net in connections.items():
                if pins.get(pin, pins.get(f"{pin}[0]")) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.registers = {base(name): name for name, (kind, _) in self.cells.items()
                          if kind.startswith(("DFF", "SDF"))}
        self.values = {}

    def leaf_name(self, net):
        """The name under which a net is the same in both netlists, or None for a gate's output."""
        if net not in self.driver:
            return f"port {net}"
        cell, pin = self.driver[net]
        kind = self.cells[cell][0]
        if is_gate(kind, cell):
            return None
        return f"cell {base(cell)} {pin}"

    def value(self, net, stimulus):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                self.values[current] = stimulus(leaf)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            kind, connections = self.cells[cell]
            inputs = {p: n for p, n in connections.items() if p != pin and self.driver.get(n) != (cell, p)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions[kind][pin]
            mask = (1 << WORDS) - 1
            if function.strip() == "1":
                self.values[current] = mask
            else:
                self.values[current] = eval(function, {}, {"v": {p: self.values[n] for p, n in inputs.items()}}) & mask
            stack.pop()
        return self.values[net]


def stimulus_for(seed):
    cache = {}

    def stimulus(leaf):
        if leaf not in cache:
            cache[leaf] = random.Random(f"{seed} {leaf}").getrandbits(WORDS)
        return cache[leaf]
    return stimulus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-flops", required=True, help="pairs FLOP:SCAN_FLOP")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_lef_directions(args.lef)
    functions = read_functions(args.lib)
    released = Netlist(args.released, directions, functions)
    patched = Netlist(args.patched, directions, functions)

    # next-state functions compared over random states of the registers and inputs
    stimulus = stimulus_for(1)
    changed = []
    added = []
    for name, cell in sorted(patched.registers.items()):
        connections = patched.cells[cell][1]
        if name not in released.registers:
            added.append(name)
            continue
        old = released.cells[released.registers[name]][1]
        if patched.value(connections["D"], stimulus) != released.value(old["D"], stimulus):
            changed.append(name)
    removed = sorted(set(released.registers) - set(patched.registers))
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch are not handled: {removed[:5]}")

    # outputs and box inputs must keep their function, since only register inputs are rewired
    mismatched = []
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and patched.value(port, stimulus) != released.value(port, stimulus):
            mismatched.append(port)
    for name, (kind, connections) in sorted(patched.cells.items()):
        if is_gate(kind, name) or kind.startswith(SEQUENTIAL):
            continue
        old = released.cells.get(name)
        for pin, net in sorted(connections.items()):
            if directions[kind].get(pin, directions[kind].get(f"{pin}[0]")) != "INPUT" or old is None:
                continue
            if patched.value(net, stimulus) != released.value(old[1][pin], stimulus):
                mismatched.append(f"{name}/{pin}")
    if mismatched:
        sys.exit(f"eco_cones: outputs or box inputs whose function changed: {mismatched[:10]}")

    # the patched gates behind every changed or added register
    roots = changed + added
    gates = {}
    order = []
    stack = [patched.cells[patched.registers[name]][1]["D"] for name in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched.leaf_name(net) is not None:
            continue
        cell, pin = patched.driver[net]
        if cell not in gates:
            gates[cell] = f"eco_g{len(gates)}"
            order.append(cell)
        kind, connections = patched.cells[cell]
        stack.extend(n for p, n in connections.items() if p != pin)

    nets = {}

    def reference(net):
        leaf = patched.leaf_name(net)
        if leaf is None:
            if net not in nets:
                nets[net] = f"eco_n{len(nets)}"
            return f"{{new {nets[net]}}}"
        kind, *rest = leaf.split(" ")
        if kind == "port":
            return f"{{port {{{rest[0]}}}}}"
        if rest[0] in patched.registers or rest[0] in released.registers:
            return f"{{register {{{rest[0]}}} {rest[1]}}}"
        return f"{{pin {{{rest[0]}}} {rest[1]}}}"

    swap = dict(pair.split(":") for pair in args.scan_flops.split())
    lines = ["# generated by eco/eco_cones.py from the released and the patched synthesis; do not edit"]
    lines.append("set eco_gates {")
    for cell in order:
        kind, connections = patched.cells[cell]
        pins = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{gates[cell]} {kind} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers_added {")
    for name in added:
        cell = patched.registers[name]
        kind, connections = patched.cells[cell]
        clock_net = connections["CLK"]
        peer = next((base(other) for other, (k, c) in patched.cells.items()
                     if k.startswith(("DFF", "SDF")) and c["CLK"] == clock_net and base(other) in released.registers), None)
        if peer is None:
            sys.exit(f"eco_cones: no released register shares the clock of {name}")
        lines.append(f"  {{{{{cell}}} {swap[kind]} {{{peer}}} {reference(connections['D'])}}}")
    lines.append("}")
    lines.append("set eco_registers_changed {")
    for name in changed:
        connections = patched.cells[patched.registers[name]][1]
        lines.append(f"  {{{{{name}}} {reference(connections['D'])}}}")
    lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    groups = defaultdict(int)
    for name in changed + added:
        groups[name.split(".")[0].split("[")[0]] += 1
    with open(args.report, "w") as report:
        report.write(f"registers with a new next-state function: {len(changed)}\n")
        report.write(f"registers added: {len(added)}\n")
        report.write(f"gates copied from the patched synthesis: {len(gates)}\n")
        report.write("by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(groups.items())) + "\n")
        for name in changed:
            report.write(f"changed {name}\n")
        for name in added:
            report.write(f"added {name}\n")
    print(open(args.report).read().split("\nchanged")[0])


if __name__ == "__main__":
    main()

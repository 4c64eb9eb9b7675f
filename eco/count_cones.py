#!/usr/bin/env python3
"""Functional patch of a routed slice: the logic of every register whose next state differs
between the released and the patched synthesis, cut at the routed netlist's own nets."""
import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import WORDS, Netlist, read_functions, read_lef_directions, stimulus_for  # noqa: E402


def ecc_words(seed, instance, data_width, flip):
    """The bits of a code word of the encoder's Hamming code with overall parity, over random
    data, with one random bit of each state flipped where asked."""
    generator = random.Random(f"{seed} ecc {instance}")
    data = [generator.getrandbits(WORDS) for _ in range(data_width)]
    positions = [candidate for candidate in range(3, 1 << 8) if candidate & (candidate - 1)][:data_width]
    hamming_width = max(position.bit_length() for position in positions)
    hamming = []
    for bit in range(hamming_width):
        word = 0
        for index, position in enumerate(positions):
            if position >> bit & 1:
                word ^= data[index]
        hamming.append(word)
    parity = 0
    for word in data + hamming:
        parity ^= word
    code = data + hamming + [parity]
    if flip:
        masks = [0] * len(code)
        for state in range(WORDS):
            masks[generator.randrange(len(code))] |= 1 << state
        code = [word ^ mask for word, mask in zip(code, masks)]
    return code


def held_stimulus(seed, holds):
    """Random states in which the registers and memory outputs of every hold take its bits,
    all in the same half of the states, and random values otherwise. Bits 'ecc:N' hold a
    code word of N random data bits, and 'ecc1:N' one with a bit flipped."""
    uniform = stimulus_for(seed)
    held = random.Random(f"{seed} held").getrandbits(WORDS)
    cache = {}
    codes = {}

    def stimulus(leaf):
        if leaf in cache:
            return cache[leaf]
        value = uniform(leaf)
        for name, pin, low, bits in holds:
            match = re.fullmatch(r"cell (?P<cell>" + name + r") (?P<pin>" + pin + r")", leaf)
            if not match:
                continue
            index = int(match.groupdict().get("index") or 0) - low
            if bits.startswith("ecc"):
                kind, width = bits.split(":")
                key = (match.group("cell"), bits)
                if key not in codes:
                    codes[key] = ecc_words(seed, match.group("cell"), int(width), kind == "ecc1")
                value = (value & ~held) | (codes[key][index] & held)
            elif 0 <= index < len(bits):
                bit = bits[len(bits) - 1 - index] == "1"
                if match.group("pin") == "QN":
                    bit = not bit
                value = (value & ~held) | (held if bit else 0)
            break
        cache[leaf] = value
        return value
    return stimulus


class Values:
    """A netlist's nets evaluated under several stimuli at once."""

    def __init__(self, netlist, stimuli):
        self.netlist = netlist
        self.stimuli = stimuli
        self.memos = [{} for _ in stimuli]

    def __call__(self, net):
        result = []
        for memo, stimulus in zip(self.memos, self.stimuli):
            self.netlist.values = memo
            result.append(self.netlist.value(net, stimulus))
        return tuple(result)


def signatures(values):
    """Every net's values, with the nets that carry them."""
    by_value = defaultdict(list)
    for net in sorted(values.netlist.driver):
        by_value[values(net)].append(net)
    return by_value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released synthesis")
    parser.add_argument("--routed", required=True, help="the released routed netlist")
    parser.add_argument("--patched", required=True, help="the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-gates", type=int, required=True)
    parser.add_argument("--inverter", required=True, help="the cell that inverts a net of the routed slice")
    parser.add_argument("--holds", required=True,
                        help="lines of a case, the cells and the pin (regular expressions, with an optional "
                             "group index), the lowest index and the bits from the most significant, that a "
                             "stimulus of that case holds")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_lef_directions(args.lef)
    functions = read_functions(args.lib)
    released = Netlist(args.released, directions, functions)
    routed = Netlist(args.routed, directions, functions)
    patched = Netlist(args.patched, directions, functions)
    cases = defaultdict(list)
    for line in open(args.holds):
        if line.strip() and not line.startswith("#"):
            case, name, pin, low, bits = line.split()
            cases[case].append((name, pin, int(low), bits))
    stimuli = [stimulus_for(1)] + [held_stimulus(seed, holds) for seed, holds in enumerate(cases.values(), 2)]
    released_values = Values(released, stimuli)
    routed_values = Values(routed, stimuli)
    patched_values = Values(patched, stimuli)

    # next-state functions compared over random states of the registers and inputs
    changed = []
    for name, cell in sorted(patched.registers.items()):
        if name not in released.registers:
            sys.exit(f"count_cones: the patch adds register {name}, which this script does not handle")
        old = released.cells[released.registers[name]][1]
        if patched_values(patched.cells[cell][1]["D"]) != released_values(old["D"]):
            changed.append(name)
    removed = sorted(set(released.registers) - set(patched.registers))
    if removed:
        sys.exit(f"count_cones: registers removed by the patch are not handled: {removed[:5]}")
    missing = sorted(set(patched.registers) - set(routed.registers))
    if missing:
        sys.exit(f"count_cones: registers missing from the routed netlist: {missing[:5]}")

    # outputs and memory inputs must keep their function, since only register inputs are rewired
    mismatched = [port for port, direction in sorted(patched.ports.items())
                  if direction == "output" and patched_values(port) != released_values(port)]
    if mismatched:
        sys.exit(f"count_cones: outputs whose function changed: {mismatched[:10]}")

    # the routed netlist's nets by value; a gate's output is taken where a net has one,
    # since the router's buffers and tree cells come and go between runs
    routed_nets = signatures(routed_values)

    # a net that random states set or clear only rarely is never taken, since two such nets
    # can agree on every sampled state and still differ
    rare = WORDS // 256

    def routed_reference(value):
        for word in value:
            ones = bin(word).count("1")
            if min(ones, WORDS - ones) < rare:
                return None
        candidates = routed_nets.get(value)
        if not candidates:
            return None
        ranked = []
        for net in candidates:
            cell, pin = routed.driver[net]
            kind = routed.cells[cell][0]
            if kind.startswith(("SDF", "DFF")):
                ranked.append((0, f"{{register {{{routed.leaf_name(net).split(' ')[1]}}} {pin}}}"))
            elif kind.startswith(("BUF", "INV", "HB", "TIE")) or "clknet" in net:
                continue
            elif routed.leaf_name(net) is None:
                ranked.append((1, f"{{pin {{{cell}}} {pin}}}"))
        return min(ranked)[1] if ranked else None

    # the patched gates behind every changed register, down to nets that the routed slice has
    gates = {}
    order = []
    cuts = {}
    inverters = []
    stack = [patched.cells[patched.registers[name]][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if patched.leaf_name(net) is not None:
            continue
        value = patched_values(net)
        found = routed_reference(value)
        if found is not None:
            cuts[net] = found
            continue
        inverse = routed_reference(tuple(word ^ ((1 << WORDS) - 1) for word in value))
        if inverse is not None:
            name = f"count_i{len(inverters)}"
            inverters.append((name, inverse))
            cuts[net] = f"{{new {name}}}"
            continue
        cell, pin = patched.driver[net]
        if cell not in gates:
            gates[cell] = f"count_g{len(gates)}"
            order.append(cell)
        stack.extend(n for p, n in patched.cells[cell][1].items() if p != pin)
    if len(gates) + len(inverters) > args.max_gates:
        sys.exit(f"count_cones: {len(gates)} gates and {len(inverters)} inverters to add, over the plan's {args.max_gates}")

    nets = {}

    def reference(net):
        if net in cuts:
            return cuts[net]
        leaf = patched.leaf_name(net)
        if leaf is None:
            if net not in nets:
                nets[net] = f"count_n{len(nets)}"
            return f"{{new {nets[net]}}}"
        kind, *rest = leaf.split(" ")
        if kind == "port":
            return f"{{port {{{rest[0]}}}}}"
        if rest[0] in patched.registers:
            return f"{{register {{{rest[0]}}} {rest[1]}}}"
        return f"{{pin {{{rest[0]}}} {rest[1]}}}"

    lines = ["# generated by eco/count_cones.py from the released and the patched synthesis and the routed slice; do not edit"]
    lines.append("set eco_gates {")
    for cell in order:
        kind, connections = patched.cells[cell]
        pins = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{gates[cell]} {kind} {{{pins}}}}}")
    for name, source in inverters:
        lines.append(f"  {{{name}_cell {args.inverter} {{{{A {source}}} {{Y {{new {name}}}}}}}}}")
    lines.append("}")
    lines.append("set eco_registers_changed {")
    for name in changed:
        lines.append(f"  {{{{{name}}} {reference(patched.cells[patched.registers[name]][1]['D'])}}}")
    lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    units = defaultdict(int)
    for name in changed:
        units[name.split(".")[0].split("[")[0]] += 1
    kinds = defaultdict(int)
    for cell in order:
        kinds[patched.cells[cell][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"registers with a new next-state function: {len(changed)}\n")
        report.write(f"gates copied from the patched synthesis: {len(gates)}\n")
        report.write(f"inverters of nets of the routed slice: {len(inverters)}\n")
        report.write(f"nets of the routed slice taken as inputs: {len(set(cuts.values()))}\n")
        report.write("by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) + "\n")
        report.write("gates by cell: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        for name in changed:
            report.write(f"changed {name}\n")
    print(open(args.report).read().split("\nchanged")[0])


if __name__ == "__main__":
    main()

"""Scan chains of the top after the ECO, in the form of the released hand-off, from the chain
definitions traced in the ECO's netlist.

The chains are also held against the released hand-off: every released element must keep its
chain and its order, and each element that is new must be a flop of the top. Exits 1 otherwise.
"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) in (\S+) out (\S+) flops (\d+) latches (\d+) inversion ([01])$")
FLOP = re.compile(r"^\s+\d+\s+flop\s+scan_clk(\d)\s.*\s(\S+)$")
LATCH = re.compile(r"^\s+\d+\s+latch\s+scan_clk(\d)\s.*\s(\S+)$")
SLICE = re.compile(r"^\s+\d+-\d+\s+slice\s+scan_clk(\d)\s.*\s(u_slice\d+) chain (\d+)$")
SLICE_FLOP = re.compile(r"^\s+\d+\s+flop\s.*\s(\S+)$")
HANDOFF_CHAIN = re.compile(r"^chain (\d+):")
HANDOFF_ELEMENT = re.compile(r"^\s+(flop|latch)\s+\d+\s+(\S+)$")


def read_definitions(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = CHAIN.match(line)
            if match:
                current = int(match.group(1))
                chains[current] = {"header": match.groups()[1:], "elements": []}
                continue
            if line.startswith("end chain"):
                current = None
                continue
            if current is None:
                continue
            for kind, pattern in (("flop", FLOP), ("latch", LATCH), ("slice", SLICE)):
                match = pattern.match(line)
                if match:
                    chains[current]["elements"].append((kind,) + match.groups())
                    break
    return chains


def read_slice_flops(path):
    flops = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = CHAIN.match(line)
            if match:
                current = int(match.group(1))
                flops[current] = []
            elif line.startswith("end chain"):
                current = None
            elif current is not None:
                match = SLICE_FLOP.match(line)
                if match:
                    flops[current].append(match.group(1))
    return flops


def read_handoff(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = HANDOFF_CHAIN.match(line)
            if match:
                current = int(match.group(1))
                chains[current] = []
                continue
            match = HANDOFF_ELEMENT.match(line)
            if match and current is not None:
                name = match.group(2)
                if name.startswith("u_slice"):
                    name = name.split("/")[0]
                if not chains[current] or chains[current][-1] != name:
                    chains[current].append(name)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--definitions", required=True, help="chain definitions of the top")
    parser.add_argument("--slice-definitions", required=True)
    parser.add_argument("--released", required=True, help="hand-off of the released top")
    parser.add_argument("--expect-added", type=int, required=True, help="flops the ECO adds to the chains")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    chains = read_definitions(arguments.definitions)
    slice_flops = read_slice_flops(arguments.slice_definitions)
    released = read_handoff(arguments.released)

    lines = [f"scan chains of bmu after the ECO, traced in the netlist by {arguments.definitions}", ""]
    report = []
    faults = []
    added_total = 0
    for chain in sorted(chains):
        scan_in, scan_out, flops, latches, inversion = chains[chain]["header"]
        polarity = "inverting" if inversion == "1" else "not inverting"
        lines.append(f"chain {chain}: {scan_in} to {scan_out}, {flops} flops, {latches} latches, {polarity}")
        names = []
        added = []
        for kind, group, name, *rest in chains[chain]["elements"]:
            if kind == "slice":
                lines.extend(f"  flop  {group} {name}/{flop}" for flop in slice_flops[int(rest[0])])
            else:
                lines.append(f"  {kind:<5} {group} {name}")
            names.append((kind, name))
        lines.append("")

        # the released chain must run through the traced one in its order
        wanted = released.get(chain, [])
        at = 0
        for kind, name in names:
            if at < len(wanted) and name == wanted[at]:
                at += 1
            elif kind == "flop":
                added.append(name)
            else:
                faults.append(f"chain {chain}: {kind} {name} out of its released place")
        if at != len(wanted):
            faults.append(f"chain {chain}: released element {wanted[at]} missing or out of order")
        added_total += len(added)
        report.append(f"chain {chain}: {flops} flops, {latches} latches, {polarity}, "
                      f"{len(added)} flops added to the released chain")

    if sorted(chains) != sorted(released):
        faults.append(f"{len(chains)} chains traced, {len(released)} in the released hand-off")
    if added_total != arguments.expect_added:
        faults.append(f"{added_total} flops added to the chains, expected {arguments.expect_added}")
    report.append(f"added flops: {added_total}")
    report.extend(f"FAIL  {fault}" for fault in faults)
    if not faults:
        report.append("pass: every released element keeps its chain and order")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

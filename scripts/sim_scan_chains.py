import argparse
import hashlib
import os
import re
import sys

from scan_definitions import Fault, read_definitions


def verilog_name(name):
    return "\\" + name + " "


def check_chain(chain, problems):
    position = 0
    latches = 0
    for element in chain["elements"]:
        if element["kind"] == "latch":
            latches += 1
            expected = (position, position)
        elif element["kind"] == "slice":
            expected = (position + 1, max(element["position"], position + 1))
        else:
            expected = (position + 1, position + 1)
        if (element["first"], element["position"]) != expected:
            problems.append(f"chain {chain['number']}: {element['instance']} stands at {element['first']} to "
                            f"{element['position']} after position {position}")
        position = element["position"]
    if position != chain["flops"] or latches != chain["latches"]:
        problems.append(f"chain {chain['number']}: the header gives {chain['flops']} flops and {chain['latches']} "
                        f"latches, the list holds {position} and {latches}")


# every element with the position and inversion at which the bench reads its output
def elements_of(chains, slices, problems):
    found = []
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] != "slice":
                pin = element["pins"].split(">")[1]
                found.append((element["instance"], pin, chain["number"], element["position"], element["inversion"]))
                continue
            inner = slices.get(element["slice_chain"]) if slices else None
            if inner is None:
                problems.append(f"chain {chain['number']}: {element['instance']} refers to slice chain "
                                f"{element['slice_chain']}, which the slice definitions lack")
                continue
            if inner["flops"] != element["position"] - element["first"] + 1:
                problems.append(f"chain {chain['number']}: {element['instance']} spans {element['first']} to "
                                f"{element['position']}, slice chain {inner['number']} has {inner['flops']} flops")
            entry = element["inversion"] ^ inner["inversion"]
            for part in inner["elements"]:
                pin = part["pins"].split(">")[1]
                found.append((f"{element['instance']}/{part['instance']}", pin, chain["number"],
                              element["first"] - 1 + part["position"], entry ^ part["inversion"]))
    return found


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="the scan shift bench's chains and elements, from chain definitions")
    parser.add_argument("definitions")
    parser.add_argument("--slice-definitions", help="the slice's definitions, for the slice lines of the top's")
    parser.add_argument("--count", type=int, required=True, help="the number of chains expected")
    parser.add_argument("--chains", required=True, help="chain lengths and inversions, read at run time")
    parser.add_argument("--elements", required=True, help="element positions and inversions, read at run time")
    parser.add_argument("--include", help="the bench's references to every element")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--without-latches", action="store_true",
                        help="leave the lockup latches out, for a netlist with buffers in their place")
    arguments = parser.parse_args()

    problems = []
    try:
        _, chains = read_definitions(arguments.definitions)
        slices = None
        if arguments.slice_definitions:
            _, inner = read_definitions(arguments.slice_definitions)
            slices = {chain["number"]: chain for chain in inner}
    except (Fault, OSError, KeyError, ValueError) as fault:
        sys.exit(f"FAIL {arguments.definitions}: {fault}")

    numbers = sorted(chain["number"] for chain in chains)
    if numbers != list(range(arguments.count)):
        problems.append(f"{len(chains)} chains numbered {numbers[:3]}..., expected 0 to {arguments.count - 1}")
    for chain in chains + list((slices or {}).values()):
        check_chain(chain, problems)
    elements = sorted(elements_of(chains, slices, problems))
    if arguments.without_latches:
        latches = {element["instance"] for chain in chains for element in chain["elements"]
                   if element["kind"] == "latch"}
        elements = [element for element in elements if element[0] not in latches]
    names = [element[0] for element in elements]
    if len(set(names)) != len(names):
        problems.append(f"{len(names) - len(set(names))} elements are listed twice")
    if problems:
        for problem in problems[:20]:
            print("FAIL " + problem)
        sys.exit(1)

    # the bench is built on the sorted names, so that an order is checked without a rebuild
    digest = hashlib.sha256("\n".join(names).encode()).hexdigest()[:16]

    with open(arguments.chains, "w") as handle:
        for chain in sorted(chains, key=lambda chain: chain["number"]):
            scan_in, scan_out = (re.fullmatch(r"\w+\[(\d+)\]", chain[port]).group(1) for port in ("scan_in", "scan_out"))
            handle.write(f"{chain['number']} {scan_in} {scan_out} {chain['flops']} {chain['inversion']}\n")

    with open(arguments.elements, "w") as handle:
        handle.write(f"elements {len(elements)} set {digest}\n")
        for index, (name, _, chain, position, inversion) in enumerate(elements):
            handle.write(f"{index} {chain} {position} {inversion} {name}\n")

    lines = [
        "// generated by scripts/sim_scan_chains.py from the chain definitions",
        f"localparam int ELEMENTS = {len(elements)};",
        f"localparam bit [63:0] ELEMENT_SET = 64'h{digest};",
        "logic [ELEMENTS-1:0] observed;",
    ]
    for index, (name, pin, *_) in enumerate(elements):
        path = ".".join(verilog_name(part) for part in name.split("/"))
        lines.append(f"assign observed[{index}] = {arguments.instance}.{path}.{pin};")
    if arguments.include:
        write_if_changed(arguments.include, "\n".join(lines) + "\n")

    lengths = [chain["flops"] for chain in chains]
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(elements)} elements "
          f"from {arguments.definitions}")


if __name__ == "__main__":
    main()

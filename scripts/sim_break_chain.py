import argparse
import re
import sys

from scan_definitions import read_definitions


def chain_elements(path, number):
    _, chains = read_definitions(path)
    for chain in chains:
        if chain["number"] == number:
            return [element["instance"] for element in chain["elements"]]
    return []


def netlist_name(listed):
    plain = listed.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


def find_instance(lines, name):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(")
    for start, line in enumerate(lines):
        if pattern.match(line):
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    sys.exit(f"no instance {name} in the netlist")


def pin_net(lines, span, pin):
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    for index in range(span[0], span[1] + 1):
        match = pattern.search(lines[index])
        if match:
            return index, match
    sys.exit(f"no pin {pin} on the instance at line {span[0] + 1}")


def main():
    parser = argparse.ArgumentParser(
        description="a netlist copy in which one chain element takes its scan input from the element before its "
                    "predecessor, so that the chain loses a bit")
    parser.add_argument("netlist")
    parser.add_argument("definitions", help="chain definitions of the netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--element", type=int, default=10, help="position in the chain, from 1")
    arguments = parser.parse_args()

    elements = chain_elements(arguments.definitions, arguments.chain)
    if not 2 <= arguments.element <= len(elements):
        sys.exit(f"chain {arguments.chain} has {len(elements)} elements, element {arguments.element} can't be bypassed")
    with open(arguments.netlist) as stream:
        lines = stream.read().split("\n")

    skipped = netlist_name(elements[arguments.element - 2])
    target = netlist_name(elements[arguments.element - 1])
    _, skipped_input = pin_net(lines, find_instance(lines, skipped), "SI")
    line, target_input = pin_net(lines, find_instance(lines, target), "SI")
    net = skipped_input.group(1)
    lines[line] = lines[line][:target_input.start(1)] + net + lines[line][target_input.end(1):]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    target_name = target.lstrip("\\")
    skipped_name = skipped.lstrip("\\")
    print(f"chain {arguments.chain}: {target_name} takes {net} and bypasses {skipped_name}")


if __name__ == "__main__":
    main()

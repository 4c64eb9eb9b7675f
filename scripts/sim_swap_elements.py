import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="a copy of chain definitions in which two elements of one chain trade instances")
    parser.add_argument("definitions")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True)
    arguments = parser.parse_args()

    with open(arguments.definitions) as handle:
        lines = handle.read().split("\n")

    found = {}
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if not line.startswith(" "):
            inside = words[:2] == ["chain", str(arguments.chain)]
            continue
        if inside and len(words) == 8 and words[1] == "flop" and int(words[0]) in arguments.positions:
            found[int(words[0])] = index
    if len(found) != 2:
        sys.exit(f"chain {arguments.chain} has no flops at both positions {arguments.positions}")

    first, second = (found[position] for position in arguments.positions)
    names = [lines[first].split()[-1], lines[second].split()[-1]]
    lines[first] = lines[first][:lines[first].rindex(names[0])] + names[1]
    lines[second] = lines[second][:lines[second].rindex(names[1])] + names[0]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"chain {arguments.chain}: {names[0]} and {names[1]} trade positions {arguments.positions[0]} and "
          f"{arguments.positions[1]}")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

KINDS = [
    ("taps", re.compile(r"^TAPCELL")),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("SRAMs", re.compile(r"^(fakeram|fakeregfile)")),
    ("slices", re.compile(r"^bmu_slice$")),
]


def count(path):
    counts = {"logic": 0}
    for kind, _ in KINDS:
        counts[kind] = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            for kind, pattern in KINDS:
                if pattern.match(master):
                    counts[kind] += 1
                    break
            else:
                counts["logic"] += 1
    if not inside:
        sys.exit(f"cell_counts: no COMPONENTS section in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    slice_counts = count(args.slice)
    top_counts = count(args.top)
    if top_counts["slices"] != args.copies:
        sys.exit(f"cell_counts: the top places {top_counts['slices']} slices, not {args.copies}")

    columns = ["logic", "taps", "fill and decap", "SRAMs"]
    print(f"cells as placed, from {args.slice} and {args.top}")
    print()
    print(f"{'level':<22}" + "".join(f"{name:>16}" for name in columns))
    print(f"{'bmu_slice, one':<22}" + "".join(f"{slice_counts[name]:>16,}" for name in columns))
    print(f"{'bmu_slice, ' + str(args.copies) + ' copies':<22}"
          + "".join(f"{args.copies * slice_counts[name]:>16,}" for name in columns))
    print(f"{'bmu, own':<22}" + "".join(f"{top_counts[name]:>16,}" for name in columns))
    print(f"{'total':<22}"
          + "".join(f"{args.copies * slice_counts[name] + top_counts[name]:>16,}" for name in columns))


if __name__ == "__main__":
    main()

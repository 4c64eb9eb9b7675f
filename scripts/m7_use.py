#!/usr/bin/env python3
"""Count the routed signal wires of one layer over each hardened block of a DEF, and the
tracks that they take, to show where straps of that layer can be added without rerouting."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="bmu_slice")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    with open(args.lef) as stream:
        size = re.search(r"MACRO\s+" + re.escape(args.master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.S)
    if not size:
        sys.exit(f"m7_use: no size of {args.master} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    with open(args.def_path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blocks = []
    pattern = r"-\s+(\S+)\s+" + re.escape(args.master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        blocks.append((name, int(x) / units, int(y) / units, int(x) / units + dx, int(y) / units + dy))
    if not blocks:
        sys.exit(f"m7_use: no {args.master} in {args.def_path}")

    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"m7_use: no NETS section in {args.def_path}")

    # wires of the layer, from each point to the next of a routed path
    wires = []
    for statement in text[start:end].split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        if not net:
            continue
        for path in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", statement):
            if path.group(1) != args.layer:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    wires.append((net.group(1), min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                previous = (x, y)

    print(f"{args.def_path}: {len(wires)} {args.layer} signal wires")
    outside = 0
    for name, x0, y0, x1, y1 in sorted(blocks):
        over = [wire for wire in wires if wire[3] > x0 and wire[1] < x1 and wire[4] > y0 and wire[2] < y1]
        tracks = len({round(wire[1], 3) for wire in over})
        print(f"  over {name} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}): {len(over)} wires of"
              f" {len({wire[0] for wire in over})} nets on {tracks} tracks")
        outside += len(over)
    print(f"  elsewhere: {len(wires) - outside} wires")


if __name__ == "__main__":
    main()

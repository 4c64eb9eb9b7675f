#!/usr/bin/env python3
"""Draw the drop from the analysis' heat maps of one or more layers as a PNG, with the
outlines of the hardened blocks, and print the worst drop over each block. Each cell of a
map is spread over its neighbours, so that the sparse straps read as one surface; where
cells overlap the larger drop is drawn."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 5 or not header[4].startswith("value"):
            sys.exit(f"ir_map: {path} is not a heat map of five columns")
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"ir_map: {path} holds no value")
    return cells


def read_blocks(def_path, lef_path, master):
    with open(lef_path) as stream:
        lef = stream.read()
    size = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    if not size:
        sys.exit(f"ir_map: no size of {master} in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"ir_map: no units in {def_path}")
    scale = float(units.group(1))
    blocks = []
    pattern = r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        turned = orient in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        x0, y0 = int(x) / scale, int(y) / scale
        blocks.append((name, x0, y0, x0 + dx, y0 + dy))
    if not blocks:
        sys.exit(f"ir_map: no {master} in {def_path}")
    return blocks


# blue at no drop, through green and yellow, to red at the limit and beyond
RAMP = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("maps", nargs="+")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="bmu_slice")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--pixels-per-um", type=float, default=1.0)
    parser.add_argument("--spread-um", type=float, default=0.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    cells = [cell for path in args.maps for cell in read_map(path)]
    blocks = read_blocks(args.def_path, args.lef, args.master)
    right = max(max(cell[2] for cell in cells), max(block[3] for block in blocks))
    top = max(max(cell[3] for cell in cells), max(block[4] for block in blocks))
    scale = args.pixels_per_um
    width, height = int(right * scale) + 1, int(top * scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    drawn = [-1.0] * (width * height)

    def paint(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = ((height - 1 - py) * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    spread = args.spread_um
    for x0, y0, x1, y1, value in sorted(cells, key=lambda cell: cell[4]):
        rgb = colour(value / args.limit_mv)
        for py in range(int((y0 - spread) * scale), max(int((y1 + spread) * scale), int(y0 * scale) + 1)):
            for px in range(int((x0 - spread) * scale), max(int((x1 + spread) * scale), int(x0 * scale) + 1)):
                if 0 <= px < width and 0 <= py < height and value > drawn[py * width + px]:
                    drawn[py * width + px] = value
                    paint(px, py, rgb)

    for name, x0, y0, x1, y1 in blocks:
        for px in range(int(x0 * scale), int(x1 * scale) + 1):
            paint(px, int(y0 * scale), (0, 0, 0))
            paint(px, int(y1 * scale), (0, 0, 0))
        for py in range(int(y0 * scale), int(y1 * scale) + 1):
            paint(int(x0 * scale), py, (0, 0, 0))
            paint(int(x1 * scale), py, (0, 0, 0))
    write_png(args.png, width, height, pixels)

    worst = max(cells, key=lambda cell: cell[4])
    print(f"{' '.join(args.maps)}: worst {worst[4]:.2f} mV at ({worst[0]:.0f}-{worst[2]:.0f}, {worst[1]:.0f}-{worst[3]:.0f}) um, "
          f"red at {args.limit_mv:.2f} mV")
    for name, x0, y0, x1, y1 in sorted(blocks):
        inside = [cell for cell in cells if x0 <= (cell[0] + cell[2]) / 2 <= x1 and y0 <= (cell[1] + cell[3]) / 2 <= y1]
        if not inside:
            print(f"  {name}: no map cell")
            continue
        high = max(inside, key=lambda cell: cell[4])
        print(f"  {name}: worst {high[4]:.2f} mV at ({(high[0] + high[2]) / 2:.0f}, {(high[1] + high[3]) / 2:.0f})")


if __name__ == "__main__":
    main()

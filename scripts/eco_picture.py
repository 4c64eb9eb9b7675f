"""Picture of a routed level with the cells that an ECO added drawn over it.

Run with KLayout's Python: eco_picture.py --gds G --def D --lef L... --prefix P --out PNG
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


# the cell and block boundaries of the kit's GDS
STRAP_LAYERS = ((100, 0), (235, 0))


def master_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def added_cells(def_path, prefix, sizes):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^\s*-\s+(" + re.escape(prefix) + r"\S*)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         re.M)
    boxes = []
    for name, master, x, y, orientation in pattern.findall(text):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / units
        bottom = int(y) / units
        boxes.append((left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boxes = added_cells(args.def_path, args.prefix, master_sizes(args.lef))
    marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
    for left, bottom, right, upper in boxes:
        top.shapes(marker).insert(db.DBox(left, bottom, right, upper))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-color", "#606060")
    view.set_config("ghost-cells-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    for layer in view.each_layer():
        source = layer.source_layer, layer.source_datatype
        if source == (1000, 0):
            layer.fill_color = 0xd01010
            layer.frame_color = 0xd01010
            layer.dither_pattern = 0
        else:
            # the outlines of the cells and memories under the added cells
            layer.visible = source in STRAP_LAYERS
            layer.fill_color = 0xc0c0c0
            layer.frame_color = 0xc0c0c0
            layer.dither_pattern = 1
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(boxes)} cells of {args.prefix}* drawn on {args.out}")


if __name__ == "__main__":
    main()

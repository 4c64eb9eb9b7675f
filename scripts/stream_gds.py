"""Streams a routed DEF to GDS in KLayout, with the standard cells' own layouts.

The flow hands over def_file, out_file, lyt, lef_files, gds_files and allow_empty by -rd.
"""

import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# cells are placeholders here and take their layouts from the GDS files below
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in gds_files.split():
    layout.read(gds)

allowed = allow_empty.split()
faults = []
empty_allowed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty() or cell.child_cells():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        empty_allowed.append(cell.name)
    else:
        faults.append(cell.name)

if faults:
    print(f"stream_gds: no layout for {len(faults)} cells, such as {' '.join(sorted(faults)[:5])}")
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_all_cells()
writer.deselect_all_layers()
writer.select_all_layers()
writer.clear_cells()
writer.add_cell(top.cell_index())
# no dates in the stream, so that a rebuild gives the same bytes
writer.gds2_write_timestamps = False
layout.write(out_file, writer)
print(f"stream_gds: {out_file} with {len(list(top.called_cells()))} cells; without a layout, as allowed: {' '.join(sorted(empty_allowed))}")

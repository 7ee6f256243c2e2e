# GDS of a final DEF (klayout -zz -r)
import os
import re

import pya

# Stream inputs
inputs = {"lef": [], "gds": []}
with open(os.environ["STREAM_INPUTS"]) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind in inputs:
            inputs[kind].append(value)
        else:
            inputs[kind] = value

# The technology file names its LEF relative to the DEF's folder, so every LEF is given by its
# full path. A missing LEF would lose vias with only a warning.
technology = pya.Technology()
technology.load(inputs["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = inputs["lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top_name = inputs["top"]
top_index = layout.cell(top_name).cell_index()

# Cell layouts from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in inputs["gds"]:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))

# Empty or unplaced cells
errors = 0
allowed = re.compile(inputs["allow_empty"])
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty, as allowed")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top_name}")
        errors += 1

# KLayout ends with 0 on sys.exit, so errors are raised to give a failing exit code.
if errors:
    raise RuntimeError(f"stream: {errors} errors, no GDS written")
# No dates in the stream, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(os.environ["LAYOUT_GDS"], options)
print(f"stream: wrote {os.environ['LAYOUT_GDS']} with {stream.cells()} cells")

import re
import sys

import pya

# variables from klayout -rd
design = globals()["design"]
tech_file = globals()["tech_file"]
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])
out_file = globals()["out_file"]

# the technology's LEF paths are relative to where it lies, so every LEF is named in full here
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the DEF are outlines only: empty them, keeping the vias, then read their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# a cell already filled by an earlier file keeps that layout, so that a partition's copy of a
# standard cell does not double its shapes
def fill(source, source_cell, target):
    for layer_index in source.layer_indexes():
        shapes = source_cell.shapes(layer_index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer_index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        child_target = layout.cell(child.name)
        if child_target is None:
            child_target = layout.create_cell(child.name)
        if child_target.is_empty():
            fill(source, child, child_target)
        array = instance.cell_inst.dup()
        array.cell_index = child_target.cell_index()
        target.insert(array)


for path in gds_files:
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        source.transform(pya.ICplxTrans(source.dbu / layout.dbu))
        source.dbu = layout.dbu
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.is_empty() and target.cell_index() != top.cell_index():
            fill(source, cell, target)

# cells left without a layout
errors = 0
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, allowed")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1

# no time stamps in the header, so that a database streamed again gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)
print(f"stream: wrote {out_file}")
sys.exit(1 if errors else 0)

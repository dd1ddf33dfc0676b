import re
import sys

import pya

errors = 0

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
if not layout.has_cell(design_name):
    sys.exit(f"no cell {design_name} in {in_def}")


def shapes_by_layer(cell):
    found = {}
    for layer in cell.layout().layer_indexes():
        info = cell.layout().get_info(layer)
        count = cell.shapes(layer).size()
        if count:
            found[(info.layer, info.datatype)] = (count, pya.Region(cell.shapes(layer)).bbox().to_s())
    return found


# Cells from a GDS file replace the LEF views that the DEF reader made. A via
# cell of the DEF that a GDS file also holds must be drawn alike, or the merge
# would redraw the top's vias.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
from_gds = set()
for path in in_files.split():
    scratch = pya.Layout()
    scratch.read(path)
    for cell in scratch.each_cell():
        if cell.name.startswith("VIA") and layout.has_cell(cell.name):
            if shapes_by_layer(cell) != shapes_by_layer(layout.cell(cell.name)):
                print(f"[ERROR] via cell {cell.name} of {path} differs from the DEF's")
                errors += 1
        from_gds.add(cell.name)
    layout.read(path, merge)

# Cells of the top that no GDS file holds are black boxes if named so, and
# errors otherwise. A black box keeps no LEF shapes, as the kit has no layout.
black_box = re.compile(black_boxes) if black_boxes else None
top = layout.cell(design_name)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in from_gds or cell.name.startswith("VIA"):
        continue
    if black_box and black_box.fullmatch(cell.name):
        cell.clear()
        print(f"[INFO] {cell.name} is a black box")
    else:
        print(f"[ERROR] {cell.name} has no GDS")
        errors += 1

# the top and what it calls, nothing else
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design_name).copy_tree(top)
for cell in out.each_cell():
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# no time of writing, so that one layout always streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
out.write(out_file, save)
print(f"[INFO] wrote {out_file} with {out.cells()} cells")
sys.exit(1 if errors else 0)

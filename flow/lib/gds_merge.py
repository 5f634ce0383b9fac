# ============================================================================
# gds_merge.py : stream a routed DEF with the cells' layouts
# ============================================================================

# klayout -zz -r flow/lib/gds_merge.py -rd tech=LYT -rd lefs="A.lef B.lef"
#   -rd gds="C.gds D.gds" -rd def=IN.def -rd out=OUT.gds

import sys

import pya


# klayout ends a script that exits with a message as a success and prints
# nothing, so a failure is printed here and ends with status 1.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# Layer map, reader options and cell layouts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

cell_layouts = []
for path in gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"gds merge: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Cells without a layout of their own stand empty in the stream, which the
# layout checks would read as missing cells.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
if empty:
    fail(f"gds merge: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

# Pin shapes are copied onto the drawn metal of their layer, so that a wire
# of the level above that stops at a pin's edge is joined in metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds merge: {top.name}, {len(list(top.each_child_cell()))} cell masters, {copied} pin shapes copied to drawn metal, {out}")

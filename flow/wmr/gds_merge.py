# ============================================================================
# gds_merge.py : stream the routed top with its cells, tiles and SRAMs
# ============================================================================

# klayout -zz -r flow/wmr/gds_merge.py -rd tech=LYT -rd lefs="A.lef B.lef"
#   -rd gds="C.gds TILE.gds" -rd empty="SRAM1 SRAM2" -rd def=IN.def -rd out=OUT.gds

import sys

import pya


# klayout ends a script that exits with a message as a success and prints
# nothing, so a failure is printed here and ends with status 1.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# Layer map, reader options and the layouts of cells and tiles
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
# Cells are taken from the layouts alone, so a macro without one stays an
# empty cell instead of taking its LEF obstructions as metal.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"gds merge: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# The SRAMs have no layout in the platform and stand as empty cells, which
# the layout checks treat as black boxes.  Any other empty cell is an error.
allowed = set(empty.split())
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and cell.child_cells() == 0 and cell.name not in allowed)
if missing:
    fail(f"gds merge: no layout for {len(missing)} cells, such as {missing[:5]}")

# Pin shapes are copied onto the drawn metal of their layer, so that a wire
# of the top that stops at a pin's edge is joined in metal.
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
print(f"gds merge: {top.name}, {len(list(top.each_child_cell()))} cell masters, "
      f"{len(allowed)} SRAM masters empty, {copied} pin shapes copied to drawn metal, {out}")

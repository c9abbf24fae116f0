import os
import re
import sys

import pya

# klayout -zz -r flow/stream.py -rd def=X.def -rd out=X.gds -rd top=NAME
#   -rd tech=PLATFORM.lyt -rd lefs="..." -rd cells="CELLS.gds ..." [-rd blocks="BLOCK.gds ..."]
#   [-rd allow_empty=REGEX]
errors = 0


def fail(message):
    global errors
    print(f"error: {message}")
    errors += 1


# The technology's LEF paths count from where KLayout runs, so the LEF files are given whole;
# a relative path that misses leaves the GDS without its vias, with a warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)

# cells of the DEF hold only their LEF abstracts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# A hardened block's GDS brings its own copies of the cells and vias. Those of the top are
# kept, so every library cell stays as its library draws it, and the block's own cell
# replaces its abstract.
for path in globals().get("blocks", "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_top = block_layout.top_cell()
    for cell in block_layout.each_cell():
        kept = layout.cell(cell.name)
        if kept is None or cell.cell_index() == block_top.cell_index():
            continue
        if not kept.is_empty() and kept.bbox() != cell.bbox():
            fail(f"{path}: cell {cell.name} differs from the top's")
    abstract = layout.cell(block_top.name)
    abstract.name = block_top.name + "_abstract"
    reading = pya.LoadLayoutOptions()
    reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, reading)
    block = layout.cell(block_top.name)
    parents = {parent.parent_cell_index() for parent in abstract.each_parent_inst()}
    for index in parents:
        parent = layout.cell(index)
        for instance in [item for item in parent.each_inst() if item.cell_index == abstract.cell_index()]:
            instance.cell_index = block.cell_index()
    if abstract.parent_cells():
        fail(f"{block_top.name}: instances still on its abstract")
    layout.delete_cell(abstract.cell_index())
    print(f"{path}: {sum(1 for _ in block.each_parent_inst())} instances of {block_top.name}")

# Pins of the DEF come on the pin datatype alone. They are metal too, so they are drawn on
# the layer's own datatype, where a wire of the level above meets them.
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    metal = top_cell.shapes(layout.layer(info.layer, 0))
    for shape in top_cell.shapes(layout.layer(info)).each():
        if not shape.is_text():
            metal.insert(shape)

# only the top's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(globals().get("allow_empty", "^$"))
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        fail(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        fail(f"cell {cell.name} is placed nowhere")

# no time stamp, so that the same layout gives the same file
writing = pya.SaveLayoutOptions()
writing.gds2_write_timestamps = False
result.write(out, writing)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)

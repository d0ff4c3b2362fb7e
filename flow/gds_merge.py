# GDS of the routed design: the DEF's wiring with the layouts of the cells and SRAMs
import sys

import pya

names = {key: globals()[key] for key in ("in_def", "out", "tech", "lefs", "gds", "top")}

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options

# The LEFs are given by full path, because the technology's own list is read
# relative to the DEF's folder and vias go missing without an error otherwise
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(names["in_def"], options)
top = layout.cell(names["top"])

# Cell views from the LEFs give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in names["gds"].split():
    layout.read(path)

# Pins of the block itself are written on datatype 16 only, so they are drawn
# again on 20, or wires of the level above could end short of them
pin_datatype = 16
drawing_datatype = 20
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != pin_datatype or not 67 <= info.layer <= 72:
        continue
    target = layout.layer(info.layer, drawing_datatype)
    top.shapes(target).insert(top.shapes(layer_index))

# Only the design's tree goes out; every cell must have a layout
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(names["top"])
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without a layout: %s" % " ".join(sorted(empty)))
    print("cells outside the design: %s" % " ".join(sorted(orphans)))
    sys.exit(1)

result.write(names["out"])
cells = sum(1 for _ in result.each_cell())
print("wrote %s: %d cells under %s" % (names["out"], cells, names["top"]))

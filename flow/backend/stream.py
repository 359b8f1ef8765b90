# GDS of the routed DEF: the platform's layer map from its KLayout technology, cells from the kit's GDS
import sys

import pya

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# The LEF abstracts of the cells are emptied and the kit's layouts read over them by name. Vias that the
# DEF reader made as cells keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the design's own tree is written, so the kit's unused cells stay out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

faults = [cell.name for cell in output.each_cell() if cell.is_empty()]
faults += [f"{cell.name} (orphan)" for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if faults:
    sys.exit(f"stream: {len(faults)} cells without layout, first {faults[:10]}")

output.write(out_file)
print(f"stream: {out_file} with {output.cells()} cells")

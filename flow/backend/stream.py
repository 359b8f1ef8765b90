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

# A hardened block's layout replaces its abstract. Cells that its GDS shares with the top by name, the kit's cells
# and vias, keep the top's copy, so that no shape is doubled.
for gds in macro_gds_files.split():
    macro_layout = pya.Layout()
    macro_layout.read(gds)
    macro_top = macro_layout.top_cell()
    abstract = layout.cell(macro_top.name)
    if abstract is None:
        sys.exit(f"stream: the top has no cell {macro_top.name} for {gds}")
    abstract.name = f"{macro_top.name}_abstract"
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(gds, merge)
    block = layout.cell(macro_top.name)
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(abstract.cell_index())

# Only the design's own tree is written, so the kit's unused cells stay out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Black boxes, the SRAMs without a layout, stay empty and are judged by their pins.
empty_allowed = set(black_boxes.split())
faults = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in empty_allowed]
faults += [f"{cell.name} (orphan)" for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if faults:
    sys.exit(f"stream: {len(faults)} cells without layout, first {faults[:10]}")

output.write(out_file)
print(f"stream: {out_file} with {output.cells()} cells")

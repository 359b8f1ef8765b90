# Top GDS contents
import sys

import pya


def fail(message):
    """Stops with a message and a non-zero status: under KLayout, sys.exit with a message returns 0 silently."""
    print(f"FAIL handoff GDS: {message}", file=sys.stderr)
    raise SystemExit(1)


layout = pya.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1 or layout.top_cell().name != design:
    fail(f"{gds} has top cells {[cell.name for cell in layout.top_cells()]}, not {design} alone")
top = layout.top_cell()

lines = []
for name, count, filled in ((block, int(blocks), True), (sram, int(srams), False)):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name} in {gds}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    shapes += sum(layout.cell(child).shapes(layer).size() for child in cell.called_cells() for layer in layout.layer_indexes())
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if placed != count:
        fail(f"{placed} instances of {name} in {design}, not {count}")
    if filled and shapes == 0:
        fail(f"{name} has no shapes, so its layout was not merged")
    lines.append(f"{placed} instances of {name}, whose cell tree holds {shapes} shapes" +
                 ("" if filled else " (the kit has no layout for it)"))

with open(output, "w") as handle:
    handle.write(f"{design}.gds: " + "; ".join(lines) + "\n")
print("; ".join(lines))

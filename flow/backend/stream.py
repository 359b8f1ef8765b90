# GDS of the routed DEF
import re
import sys

import pya


def fail(message):
    """Stops with a message and a non-zero status: under KLayout, sys.exit with a message returns 0 silently."""
    print(message, file=sys.stderr)
    raise SystemExit(1)


def def_places(path, macro):
    """Lower-left corners in um of the DEF components of one macro, from the DEF's own units."""
    units = None
    places = []
    pattern = re.compile(r"^\s*-\s+\S+\s+" + re.escape(macro) + r"\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                places.append((int(match.group(1)) / units, int(match.group(2)) / units))
    if units is None or not places:
        fail(f"stream: no units or no {macro} component read from {path}")
    return places


technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"stream: no cell {design} in {def_file}")

# kit layouts over cell abstracts, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# hardened block layouts
# Cells that a block's GDS shares with the top by name (kit cells and vias) keep the top's copy, so that no shape
# is doubled.
for gds in macro_gds_files.split():
    macro_layout = pya.Layout()
    macro_layout.read(gds)
    macro_top = macro_layout.top_cell()
    abstract = layout.cell(macro_top.name)
    if abstract is None:
        fail(f"stream: the top has no cell {macro_top.name} for {gds}")
    abstract.name = f"{macro_top.name}_abstract"
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(gds, merge)
    block = layout.cell(macro_top.name)
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
    layout.delete_cell(abstract.cell_index())

    # block copies at DEF locations
    # The DEF reader places a copy by its origin, so a mirrored copy (FS) lands one block height below its place.
    places = def_places(def_file, macro_top.name)
    width, height = block.dbbox().width(), block.dbbox().height()
    matched = set()
    for instance in list(top.each_inst()):
        if instance.cell_index != block.cell_index():
            continue
        box = instance.dbbox()
        origin = instance.dcplx_trans.disp
        place = next((p for p in places if p not in matched and
                      (abs(p[0] - origin.x) < 1e-4 and abs(p[1] - origin.y) < 1e-4 or
                       abs(p[0] - box.left) < 1e-4 and abs(p[1] - box.bottom) < 1e-4)), None)
        if place is None:
            fail(f"stream: a {macro_top.name} at {box} matches no DEF component")
        matched.add(place)
        shift = pya.DVector(place[0] - box.left, place[1] - box.bottom)
        if shift.x or shift.y:
            instance.transform(pya.DCplxTrans(shift))
            print(f"stream: {macro_top.name} at {place[0]:.3f} {place[1]:.3f} moved by {shift.x:.3f} {shift.y:.3f} um")
        placed = instance.dbbox()
        if abs(placed.left - place[0]) > 1e-4 or abs(placed.bottom - place[1]) > 1e-4:
            fail(f"stream: a {macro_top.name} stays at {placed}, not at {place}")
    if len(matched) != len(places):
        fail(f"stream: {len(places) - len(matched)} DEF components of {macro_top.name} have no copy in the GDS")

# design tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# SRAMs stay empty black boxes
empty_allowed = set(black_boxes.split())
faults = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in empty_allowed]
faults += [f"{cell.name} (orphan)" for cell in output.each_cell()
           if cell.name != design and cell.parent_cells() == 0]
if faults:
    fail(f"stream: {len(faults)} cells without layout, first {faults[:10]}")

# no time stamps, so that an unchanged stage writes the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(out_file, save)
print(f"stream: {out_file} with {output.cells()} cells")

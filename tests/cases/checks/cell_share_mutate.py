"""Writes a copy of a database whose cells are all SLVT and whose buffers all carry hold-buffer names."""
import sys

import openroad

source, target = sys.argv[-2:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
swapped = 0
renamed = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    for flavor in ("_R", "_L"):
        if name.endswith(flavor) and name[:-len(flavor)] + "_SL" in masters:
            inst.swapMaster(masters[name[:-len(flavor)] + "_SL"])
            swapped += 1
    if name.startswith("BUF") and not inst.getName().startswith("hold"):
        inst.rename(f"hold_copy{renamed}")
        renamed += 1
design.writeDb(target)
print(f"{swapped} cells swapped to SLVT, {renamed} buffers renamed as hold buffers")

# Clock nets of a top database, as driver and load positions by kind, for the clock-tree picture
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box(shape):
    return [um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())]


def kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("ICG"):
        return "gate"
    for prefix in ("trunk_column", "trunk", "net_trunk", "sram", "tap", "region_delay", "column_delay"):
        if name.startswith(prefix):
            return {"net_trunk": "branch", "region_delay": "delay", "column_delay": "delay"}.get(prefix, prefix)
    return "tree"


die = block.getDieArea()
picture = {"die": box(die), "macros": [], "nets": []}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        picture["macros"].append(box(inst.getBBox()))
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getName().startswith("clk_lnk"):
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if iterm.isOutputSignal():
            driver = (um(x), um(y), kind(iterm.getInst()))
        elif not iterm.getInst().getMaster().getName().startswith(("SDF", "DFF")):
            loads.append((um(x), um(y)))
    if driver is None:
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                shape = pin.getBBox()
                driver = (um(shape.xMin()), um(shape.yMin()), "trunk")
    if driver is not None and loads:
        picture["nets"].append({"driver": driver, "loads": loads})
json.dump(picture, open(sys.argv[2], "w"))
print(f"{len(picture['nets'])} clock nets between buffers, gates and macros")

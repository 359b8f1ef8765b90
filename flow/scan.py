# Scan flop swap, DFFHQN to SDFH
import os
import re

import odb
import openroad

env = os.environ
level_dir = env["LEVEL_DIR"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{level_dir}/3_pdn.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
swapped = 0
# We make each scan flop anew under the old name, because swapMaster refuses a master with two more pins.
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

# SI open until stitching
left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
        and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
if left:
    raise SystemExit(f"scan: {len(left)} registers have no scan flop, first {left[:5]}")
print(f"scan: {swapped} flops swapped to SDFH")

design.evalTclString("global_connect")
design.writeDb(f"{level_dir}/4_scan.odb")

"""Writes a copy of a database in which one input pin's net also reaches the logic behind its port buffer."""
import sys

import openroad

source, target = sys.argv[-2:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()

for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() != "INPUT" or net is None or net.getSigType() != "SIGNAL":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
        continue
    behind = loads[0].getInst().findITerm("Y").getNet()
    logic = [iterm for iterm in behind.getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith(("BUF", "HB", "INV"))]
    if not logic:
        continue
    logic[0].disconnect()
    logic[0].connect(net)
    print(f"{logic[0].getInst().getName()} now reads {bterm.getName()} ahead of its buffer")
    break
else:
    sys.exit("port_buffers_mutate: no buffered input pin found")
design.writeDb(target)

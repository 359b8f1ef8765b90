"""Writes a copy of the top's database with port P1 moved 5 um east, which widens the channel from P0."""
import sys

import openroad

source, target = sys.argv[-2:]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
port = block.findInst("u_port1")
x, y = port.getLocation()
status = port.getPlacementStatus()
port.setPlacementStatus("PLACED")
port.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
port.setPlacementStatus(status)
design.writeDb(target)
print(f"u_port1 moved from x {x / block.getDbUnitsPerMicron()} um by 5 um")

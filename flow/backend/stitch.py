# Scan stitching by location
import json
import os
import re

import odb
import openroad

env = os.environ
level_dir = env["LEVEL_DIR"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{level_dir}/5_place.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

# chains, NAME:CLOCK:SCAN_IN:SCAN_OUT
DOMAINS = {}
PORTS = {}
for entry in env["STITCH_CHAINS"].split():
    name, clock, scan_in, scan_out = entry.split(":")
    DOMAINS.setdefault(clock, []).append(name)
    PORTS[name] = (scan_in, scan_out)
COLUMN_WIDTH_UM = 4.0
BRANCH_COLUMN_WIDTH_UM = 20.0


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    """The clock port behind a flop's CLK pin, followed back through the clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(8):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        gate = source.getInst()
        if not gate.getMaster().getName().startswith("ICG"):
            raise SystemExit(f"stitch: clock of {inst.getName()} comes from {gate.getName()}, not a gate or a port")
        net = gate.findITerm("CLK").getNet()
    return None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def next_stage(inst):
    """The flop whose D a synchronizer's first stage feeds, through inverters and buffers."""
    net = inst.findITerm("QN").getNet()
    for _ in range(4):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1:
            break
        load = loads[0]
        master = load.getInst().getMaster()
        if master.getName().startswith("SDFH") and load.getMTerm().getName() == "D":
            return load.getInst()
        if not re.match(r"(INV|BUF)x", master.getName()):
            break
        net = load.getInst().findITerm("Y").getNet()
    raise SystemExit(f"stitch: synchronizer stage {inst.getName()} does not feed exactly one flop")


# flops by domain
flops = {clock: [] for clock in DOMAINS}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    root = clock_root(inst)
    if root not in flops:
        raise SystemExit(f"stitch: {inst.getName()} is clocked from {root}")
    flops[root].append(inst)

# synchronizer pairs
# We stitch a synchronizer's two stages as one unit, first stage right ahead of the second, so that the first
# feeds that flop alone and never ends a chain.
first_stages = {inst.getName(): inst for clock in flops for inst in flops[clock]
                if re.search(r"\.stage1_reg$", inst.getName())}
second_stages = {name: next_stage(inst) for name, inst in first_stages.items()}
paired = {inst.getName() for inst in second_stages.values()}

# groups by clock net
# A chain runs through one gated branch before the next. Neighbours on one branch share a leaf of the tree, which
# keeps shift-mode hold repair small.
groups = {clock: {} for clock in DOMAINS}
for clock, members in flops.items():
    for inst in members:
        if inst.getName() in paired:
            continue
        unit = [inst]
        if inst.getName() in first_stages:
            unit.append(second_stages[inst.getName()])
        net = inst.findITerm("CLK").getNet().getName()
        groups[clock].setdefault(net, []).append((location(inst), unit))


def serpentine(items, column_width):
    """Orders items down one column and up the next, an even number of columns, so that a run starts and
    ends on the north side, where the scan ports are."""
    x_low = min(item[0][0] for item in items)
    x_high = max(item[0][0] for item in items)
    columns = max(2, 2 * round((x_high - x_low) / column_width / 2))
    width = (x_high - x_low) / columns or 1.0
    ordered = []
    for column in range(columns):
        members = [item for item in items
                   if min(columns - 1, max(0, int((item[0][0] - x_low) / width))) == column]
        members.sort(key=lambda item: item[0][1], reverse=(column % 2 == 0))
        ordered.extend(members)
    return ordered


def west_bands(members, count):
    """Orders a domain for scan ports on the west edge: the domain is cut into 2 x count bands of equal flop
    count, south to north, and chain k runs east along band 2k and back west along band 2k + 1, so that each
    chain starts and ends at the west edge. A branch of up to BAND_BRANCH_UNITS units stays in one piece at its
    centre; the units of a larger one (the ungated root) are placed one by one."""
    blocks = []
    for net, items in members.items():
        if len(items) <= BAND_BRANCH_UNITS:
            ordered = serpentine(items, COLUMN_WIDTH_UM)
            centre = (sum(item[0][0] for item in items) / len(items),
                      sum(item[0][1] for item in items) / len(items))
            blocks.append((centre, [unit for _, unit in ordered]))
        else:
            blocks.extend((location, [unit]) for location, unit in items)
    blocks.sort(key=lambda block: block[0][1])
    total = sum(len(unit) for _, units in blocks for unit in units)
    bands = [[] for _ in range(2 * count)]
    placed = 0
    for block in blocks:
        size = sum(len(unit) for unit in block[1])
        band = min(2 * count - 1, int((placed + size / 2) * 2 * count / total))
        bands[band].append(block)
        placed += size
    chains_units = []
    for k in range(count):
        east = serpentine(bands[2 * k], COLUMN_WIDTH_UM) if bands[2 * k] else []
        west = list(reversed(serpentine(bands[2 * k + 1], COLUMN_WIDTH_UM))) if bands[2 * k + 1] else []
        chains_units.append([unit for _, units in east + west for unit in units])
    return chains_units


# chain order, columns (north scan ports) or west_bands
ORDER = env.get("STITCH_ORDER", "columns")
BAND_BRANCH_UNITS = 64
if ORDER not in ("columns", "west_bands"):
    raise SystemExit(f"stitch: unknown STITCH_ORDER {ORDER}")
chains = {}
for clock, names in DOMAINS.items():
    if ORDER == "west_bands":
        for name, units in zip(names, west_bands(groups[clock], len(names))):
            chains[name] = [inst for unit in units for inst in unit]
        continue
    branches = []
    for net, members in groups[clock].items():
        ordered = serpentine(members, COLUMN_WIDTH_UM)
        centre = (sum(item[0][0] for item in members) / len(members),
                  sum(item[0][1] for item in members) / len(members))
        branches.append((centre, ordered))
    sequence = [unit for _, ordered in serpentine(branches, BRANCH_COLUMN_WIDTH_UM) for _, unit in ordered]
    total = sum(len(unit) for unit in sequence)
    position = 0
    placed = 0
    for index, name in enumerate(names):
        chain = []
        limit = total if index == len(names) - 1 else round(total * (index + 1) / len(names))
        while position < len(sequence) and placed + len(sequence[position]) <= limit:
            chain.extend(sequence[position])
            placed += len(sequence[position])
            position += 1
        chains[name] = chain


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        iterm.connect(net)
    return net


# stitching
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
emptied_nets = set()
records = []
for name, chain in chains.items():
    scan_in, scan_out = PORTS[name]

    # scan input buffer
    in_bterm = block.findBTerm(scan_in)
    in_net = in_bterm.getNet()
    if any(True for _ in in_net.getITerms()):
        raise SystemExit(f"stitch: {scan_in} already has loads")
    pin_box = in_bterm.getBBox()
    core = block.getCoreArea()
    buffer = odb.dbInst_create(block, buffer_master, f"{name}_scan_in_buffer")
    buffer.setLocation(min(max(pin_box.xMin(), core.xMin()), core.xMax() - buffer_master.getWidth()),
                       min(max(pin_box.yMin(), core.yMin()), core.yMax() - buffer_master.getHeight()))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(in_net)
    head_net = odb.dbNet_create(block, f"{name}_scan_head")
    buffer.findITerm("Y").connect(head_net)

    previous = head_net
    for inst in chain:
        si = inst.findITerm("SI")
        if si.getNet() is not None:
            raise SystemExit(f"stitch: {inst.getName()}/SI is already connected")
        si.connect(previous)
        previous = output_net(inst)

    # last flop replaces the tie-low
    out_net = block.findBTerm(scan_out).getNet()
    out_buffer = driver(out_net)
    if out_buffer is None or not out_buffer.getInst().getMaster().getName().startswith("BUF"):
        raise SystemExit(f"stitch: {scan_out} has no output buffer")
    buffer_input = out_buffer.getInst().findITerm("A")
    emptied_nets.add(buffer_input.getNet())
    buffer_input.disconnect()
    buffer_input.connect(previous)

    last = chain[-1].getName()
    if last in first_stages:
        raise SystemExit(f"stitch: chain {name} ends on synchronizer stage {last}")
    records.append({
        "chain": name,
        "clock": next(clock for clock, names in DOMAINS.items() if name in names),
        "scan_in": scan_in,
        "scan_out": scan_out,
        "length": len(chain),
        "inverting": len(chain) % 2 == 1,
        "flops": [inst.getName() for inst in chain],
    })

# unloaded ties and nets
for net in emptied_nets:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        continue
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst_destroy(source.getInst())
    odb.dbNet_destroy(net)

# legalization
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")

stitched = sum(record["length"] for record in records)
expected = sum(len(members) for members in flops.values())
if stitched != expected:
    raise SystemExit(f"stitch: {stitched} flops in chains, {expected} scan flops")
for record in records:
    print(f"chain {record['chain']}: {record['clock']}, {record['length']} flops, "
          f"{'inverting' if record['inverting'] else 'not inverting'}")

with open(f"{level_dir}/scan_chains.json", "w") as handle:
    json.dump({"design": block.getName(), "chains": records}, handle, indent=1)
design.writeDb(f"{level_dir}/6_stitch.odb")

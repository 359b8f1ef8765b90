# Floorplan of either level
import math
import os
import re

import odb
import openroad

env = os.environ
design_name = env["DESIGN"]
level_dir = env["LEVEL_DIR"]

# libraries and netlist
tech = openroad.Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEF"].split() + env["MACRO_LEF"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.readVerilog(f"{level_dir}/1_synth.v")
design.link(design_name)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db_tech = design.getDb().getTech()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_down(microns, grid):
    return math.floor(microns / grid + 1e-9) * grid


def snap_up(microns, grid):
    return math.ceil(microns / grid - 1e-9) * grid


site = None
for library in design.getDb().getLibs():
    for candidate in library.getSites():
        if candidate.getName() == "asap7sc7p5t":
            site = candidate
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu

# measured area
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
utilization = float(env["FLOORPLAN_UTILIZATION"]) / 100
growth = float(env["FLOORPLAN_GROWTH"])
aspect = float(env["FLOORPLAN_ASPECT"])
margin = float(env["FLOORPLAN_MARGIN"])
core_area = (cell_area * growth + macro_area) / utilization
print(f"floorplan: {len(cells)} cells of {cell_area:.1f} um2, {len(macros)} macros of {macro_area:.1f} um2, "
      f"growth {growth}, core {core_area:.1f} um2 at {utilization:.0%}")

# We keep the width a multiple of the site and M5 pitches so that a partition's pins land on the top's tracks.
# The height is an even number of rows.
width_grid = 0.432
height_grid = 2 * row_height
core_height = round(math.sqrt(core_area / aspect) / height_grid) * height_grid
core_width = snap_up(core_area / core_height, width_grid)
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}"
    f" -site asap7sc7p5t")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")


# pins
def layer(name):
    return db_tech.findLayer(name)


def add_pin(bterm, layer_name, x, y, side):
    """One pin on the die edge, 0.24 um long, centred at x on the south and north edges and at y on the others."""
    pin_layer = layer(layer_name)
    half = pin_layer.getWidth() // 2
    length = to_dbu(0.24)
    die = block.getDieArea()
    pin = odb.dbBPin_create(bterm)
    if side in ("south", "north"):
        center = to_dbu(x)
        y_low = die.yMin() if side == "south" else die.yMax() - length
        odb.dbBox_create(pin, pin_layer, center - half, y_low, center + half, y_low + length)
    else:
        center = to_dbu(y)
        x_low = die.xMin() if side == "west" else die.xMax() - length
        odb.dbBox_create(pin, pin_layer, x_low, center - half, x_low + length, center + half)
    pin.setPlacementStatus("FIRM")


def track_positions(layer_name, low, high, count):
    """count track centres spread evenly over [low, high] in microns."""
    grid = block.findTrackGrid(layer(layer_name))
    if layer(layer_name).getDirection() == "VERTICAL":
        origin, _, pitch = grid.getGridPatternX(0)
    else:
        origin, _, pitch = grid.getGridPatternY(0)
    origin /= dbu
    pitch /= dbu
    step = max(pitch, snap_down((high - low) / count, pitch))
    first = origin + snap_up(low - origin, pitch)
    positions = [first + index * step for index in range(count)]
    if positions and positions[-1] > high + 1e-6:
        raise SystemExit(f"floorplan: {count} pins do not fit in {low:.2f} to {high:.2f} um on {layer_name}")
    return positions


def bus_key(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


def pins_matching(patterns):
    found = []
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bus_key(bterm)[0])]
        found += sorted(group, key=bus_key)
    return found


def place_groups(groups, side, layer_name, low, high, gap):
    """Groups of pins in order along one edge, a gap of empty slots between groups."""
    total = sum(len(group) for group in groups) + gap * (len(groups) - 1)
    positions = track_positions(layer_name, low, high, total)
    index = 0
    for group in groups:
        for bterm in group:
            if side in ("south", "north"):
                add_pin(bterm, layer_name, positions[index], 0, side)
            else:
                add_pin(bterm, layer_name, 0, positions[index], side)
            index += 1
        index += gap


def check_all_pins_placed():
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if missing:
        raise SystemExit(f"floorplan: pins without a place: {' '.join(missing[:10])}")


def interleave(*groups):
    """Pins taken in turn from each group, so that both spread over the whole edge."""
    merged = []
    for index in range(max(len(group) for group in groups)):
        merged += [group[index] for group in groups if index < len(group)]
    return merged


def port_floorplan():
    pin_layer = env["FLOORPLAN_PIN_LAYER"]
    low = margin + 2.0
    high = die_width - margin - 2.0

    # We interleave transmit and receive pins bit by bit on the PHY edge (south), and request and response pins
    # on the core edge (north). The link logic then spreads along the south edge, the core logic along the north
    # edge, and the receive buffer settles between them.
    transmit = pins_matching([r"lnk_tx_valid", r"lnk_tx_sop", r"lnk_tx_credit", r"lnk_tx_crc", r"lnk_tx_data"])
    receive = pins_matching([r"lnk_rx_valid", r"lnk_rx_sop", r"lnk_rx_crc", r"lnk_rx_data"])
    requests = pins_matching([r"req_valid", r"req_ready", r"req_kind", r"req_last", r"req_data"])
    responses = pins_matching([r"rsp_valid", r"rsp_ready", r"rsp_tag", r"rsp_beat", r"rsp_error", r"rsp_data"])
    outer = interleave(transmit, receive)
    inner = interleave(requests, responses)
    middle_outer = pins_matching([r"clk_lnk", r"rst_lnk_n"])
    middle_inner = pins_matching([r"clk_core", r"rst_core_n", r"cfg_.*", r"stat_.*", r"scan_en", r"test_mode",
                                  r"scan_.*_core", r"scan_.*_lnk"])
    half = len(outer) // 2
    place_groups([outer[:half], middle_outer, outer[half:]], "south", pin_layer, low, high, 4)
    half = len(inner) // 2
    place_groups([inner[:half], middle_inner, inner[half:]], "north", pin_layer, low, high, 4)
    check_all_pins_placed()


def forward_reach(start_nets, depth):
    """Instances and top pins reached from start_nets through at most depth cells."""
    seen_nets = set()
    frontier = list(start_nets)
    reached_insts = []
    reached_bterms = []
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            if net is None or net.getId() in seen_nets or net.isSpecial():
                continue
            seen_nets.add(net.getId())
            reached_bterms += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                reached_insts.append(inst)
                if inst.getMaster().isBlock():
                    continue
                next_frontier += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = next_frontier
    return reached_insts, reached_bterms


def top_floorplan():
    ports = [inst for inst in macros if inst.getMaster().getName() == "rmg_port"]
    srams = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    if len(ports) != 8 or len(srams) != 20:
        raise SystemExit(f"floorplan: expected 8 ports and 20 SRAMs, found {len(ports)} and {len(srams)}")

    # port by link clock
    port_of = {}
    for inst in ports:
        net = inst.findITerm("clk_lnk").getNet()
        names = [bterm.getName() for bterm in net.getBTerms()]
        destination = int(re.fullmatch(r"clk_lnk(\d)", names[0]).group(1))
        port_of[destination] = inst

    port_width = ports[0].getMaster().getWidth() / dbu
    port_height = ports[0].getMaster().getHeight() / dbu
    channel = float(env["FLOORPLAN_CHANNEL"])
    west_strip = die_width - margin - 4 * port_width - 3 * channel - margin
    if west_strip < float(env["FLOORPLAN_WEST_STRIP_MIN"]):
        raise SystemExit(f"floorplan: west strip of {west_strip:.1f} um is too narrow for the partitions")
    print(f"floorplan: partitions {port_width:.3f} x {port_height:.3f} um, west strip {west_strip:.1f} um")

    # partitions, P0 to P3 south (R0), P4 to P7 north (MX)
    # Origins sit on the M5 and M6 track grids so that partition pins are on the top's tracks.
    column_x = []
    for column in range(4):
        x = die_width - margin - (4 - column) * port_width - (3 - column) * channel
        column_x.append(snap_down(x, 0.432))
    south_y = snap_up(margin, 0.064)
    north_y = snap_down(die_height - margin - 0.032, 0.064) + 0.032 - port_height
    for destination, inst in port_of.items():
        column = destination % 4
        if destination < 4:
            inst.setOrient("R0")
            inst.setLocation(to_dbu(column_x[column]), to_dbu(south_y))
        else:
            inst.setOrient("MX")
            inst.setLocation(to_dbu(column_x[column]), to_dbu(north_y))
        inst.setPlacementStatus("FIRM")

    # SRAM roles, read data traced 20 cells
    bank_srams = {destination: [] for destination in range(8)}
    rob_srams = []
    for sram in sorted(srams, key=lambda inst: inst.getName()):
        read_nets = [iterm.getNet() for iterm in sram.getITerms()
                     if iterm.getMTerm().getName().startswith("rdata_out")]
        insts, bterms = forward_reach(read_nets, 20)
        destinations = {d for d, inst in port_of.items() if inst in insts}
        if any(bterm.getName().startswith("s_axi_rdata") for bterm in bterms):
            rob_srams.append(sram)
        elif len(destinations) == 1:
            bank_srams[destinations.pop()].append(sram)
        else:
            raise SystemExit(f"floorplan: {sram.getName()} reaches neither R nor exactly one partition")
    if len(rob_srams) != 4 or any(len(group) != 2 for group in bank_srams.values()):
        raise SystemExit("floorplan: SRAMs do not split into eight banks of two and four for the reorder buffer")

    # bank d at port d's inner edge
    # We mirror the west SRAM of each bank's pair, because the macro's pins are on its west edge and the two face
    # each other across the bank's logic.
    sram_width = srams[0].getMaster().getWidth() / dbu
    sram_height = srams[0].getMaster().getHeight() / dbu
    bank_gap = float(env["FLOORPLAN_BANK_GAP"])
    band_offset = float(env["FLOORPLAN_BAND_OFFSET"])
    band_low = south_y + port_height + band_offset
    band_high = north_y - band_offset - sram_height

    # We move each SRAM down by whole rows and left by under one M5 pitch until every signal pin's centre is on an
    # M4 and an M5 track, because otherwise the detailed router finds no path to the small M4 pin squares.
    def place_on_tracks(sram, x, y):
        m4_origin, _, m4_pitch = block.findTrackGrid(layer("M4")).getGridPatternY(0)
        m5_origin, _, m5_pitch = block.findTrackGrid(layer("M5")).getGridPatternX(0)
        sram.setLocation(0, 0)
        centres = [(iterm.getBBox().xCenter(), iterm.getBBox().yCenter()) for iterm in sram.getITerms()
                   if iterm.getMTerm().getSigType() == "SIGNAL"]
        phases_y = {(cy - m4_origin) % m4_pitch for _, cy in centres}
        phases_x = {(cx - m5_origin) % m5_pitch for cx, _ in centres}
        if len(phases_y) != 1 or len(phases_x) != 1:
            raise SystemExit(f"floorplan: the signal pins of {sram.getName()} lie on more than one track phase")
        phase_y, phase_x = phases_y.pop(), phases_x.pop()
        x_dbu = to_dbu(x) - (to_dbu(x) + phase_x) % m5_pitch
        for rows in range(64):
            y_dbu = to_dbu(snap_down(y, row_height) - rows * row_height)
            if (y_dbu + phase_y) % m4_pitch == 0:
                break
        else:
            raise SystemExit(f"floorplan: no row puts the pins of {sram.getName()} on M4 tracks")
        sram.setLocation(x_dbu, y_dbu)
        sram.setPlacementStatus("FIRM")
        for iterm in sram.getITerms():
            if iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            if (iterm.getBBox().yCenter() - m4_origin) % m4_pitch or (iterm.getBBox().xCenter() - m5_origin) % m5_pitch:
                raise SystemExit(f"floorplan: pin {iterm.getMTerm().getName()} of {sram.getName()} is off the tracks")

    def place_pair(pair, centre_x, y, north):
        west, east = pair
        west_x = snap_down(centre_x - bank_gap / 2 - sram_width, 0.432)
        east_x = snap_down(centre_x + bank_gap / 2, 0.432)
        west.setOrient("R180" if north else "MY")
        east.setOrient("MX" if north else "R0")
        place_on_tracks(west, west_x, y)
        place_on_tracks(east, east_x, y)

    for destination, pair in bank_srams.items():
        centre = column_x[destination % 4] + port_width / 2
        north = destination >= 4
        place_pair(pair, centre, band_high if north else band_low, north)

    # reorder buffer SRAMs, two columns of two
    rob_east = column_x[0] - channel - sram_width
    rob_columns = [rob_east - sram_width - bank_gap, rob_east]
    for index, sram in enumerate(rob_srams):
        sram.setOrient("R0" if index % 2 == 0 else "MX")
        y = band_low if index % 2 == 0 else band_high
        place_on_tracks(sram, snap_down(rob_columns[index // 2], 0.432), y)

    # SRAM roles for target checks
    for destination, pair in bank_srams.items():
        for sram in pair:
            odb.dbStringProperty_create(sram, "rmg_role", f"bank{destination}")
    for sram in rob_srams:
        odb.dbStringProperty_create(sram, "rmg_role", "reorder")

    # soft keep-outs for hold buffers
    pin_keepout = to_dbu(float(env["FLOORPLAN_SRAM_PIN_KEEPOUT"]))
    for sram in srams:
        box = sram.getBBox()
        pins_east = sram.getOrient() in ("MY", "R180")
        if pins_east:
            blockage = odb.dbBlockage_create(block, box.xMax(), box.yMin(), box.xMax() + pin_keepout, box.yMax())
        else:
            blockage = odb.dbBlockage_create(block, box.xMin() - pin_keepout, box.yMin(), box.xMin(), box.yMax())
        blockage.setSoft()

    # channel keep-outs
    for column in range(3):
        x_low = to_dbu(column_x[column] + port_width)
        x_high = to_dbu(column_x[column + 1])
        for y_low, y_high in ((south_y, south_y + port_height), (north_y, north_y + port_height)):
            odb.dbBlockage_create(block, x_low, to_dbu(y_low), x_high, to_dbu(y_high)).setSoft()

    # link pins at partitions
    pin_layer = env["FLOORPLAN_PIN_LAYER"]
    for destination, inst in port_of.items():
        side = "south" if destination < 4 else "north"
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not re.match(r"(lnk_|clk_lnk|rst_lnk)", iterm.getMTerm().getName()):
                continue
            for bterm in net.getBTerms():
                add_pin(bterm, pin_layer, iterm.getBBox().xCenter() / dbu, 0, side)

    # We put each partition's scan pins at the mouth of the channel west of it (the west strip for the first
    # column), so that the chain ends' functional timing does not cross the die. The wire runs up the channel and
    # along the inner edge, because with M7 as the top's highest layer the global router has no track over a
    # partition and a straight wire overflows every tile.
    grid = block.findTrackGrid(layer(pin_layer))
    origin, count, pitch = grid.getGridPatternX(0)
    die = block.getDieArea()
    for destination, inst in port_of.items():
        side = "south" if destination < 4 else "north"
        column = destination % 4
        channel_high = column_x[column]
        channel_low = channel_high - channel
        scan_iterms = [iterm for iterm in sorted(inst.getITerms(), key=lambda iterm: iterm.getBBox().xCenter())
                       if iterm.getNet() is not None and re.match(r"scan_(in|out)_", iterm.getMTerm().getName())]
        positions = track_positions(pin_layer, channel_low + 1.0, channel_high - 1.0, len(scan_iterms))
        for iterm, x in zip(scan_iterms, positions):
            for bterm in iterm.getNet().getBTerms():
                add_pin(bterm, pin_layer, x, 0, side)

    # west edge pins, clock at southwest
    west_groups = [
        pins_matching([r"clk_core", r"rst_core_n", r"rst_lnk\d_n"]),
        pins_matching([r"s_axi_aw.*", r"s_axi_w.*", r"s_axi_b.*"]),
        pins_matching([r"s_axi_ar.*", r"s_axi_r.*"]),
        pins_matching([r"reg_.*"]),
        pins_matching([r"scan_en", r"test_mode", r"scan_in", r"scan_out"]),
    ]
    placed = {bterm.getName() for bterm in block.getBTerms() if bterm.getBPins()}
    west_groups = [[bterm for bterm in group if bterm.getName() not in placed] for group in west_groups]
    place_groups(west_groups, "west", env["FLOORPLAN_WEST_PIN_LAYER"], margin, die_height - margin, 8)
    check_all_pins_placed()


if design_name == "rmg_port":
    port_floorplan()
else:
    top_floorplan()

# taps and macro halos
design.evalTclString(
    f"tapcell -distance {env['FLOORPLAN_TAP_DISTANCE']}"
    f" -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L"
    f" -halo_width_x {env['FLOORPLAN_MACRO_HALO']} -halo_width_y {env['FLOORPLAN_MACRO_HALO']}")

design.writeDb(f"{level_dir}/2_floorplan.odb")

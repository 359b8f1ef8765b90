#!/usr/bin/env python3
"""Holds a placed level and the flow settings to the floorplan and scan targets of the specification."""
import argparse
import bisect
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# specification targets
TARGETS = {
    "rmg_port": {
        "utilization": 58.0,
        "aspect": 2.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "pin_sides": [
            (r"lnk_.*|clk_lnk|rst_lnk_n", "south"),
            (r"req_.*|rsp_.*|cfg_.*|stat_.*|clk_core|rst_core_n|scan_.*|test_mode", "north"),
        ],
    },
    "rmg_top": {
        "utilization": 52.0,
        "aspect": 3.0,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "pin_sides": [
            (r"lnk[0-3]_.*|clk_lnk[0-3]|rst_lnk[0-3]_n", "south"),
            (r"lnk[4-7]_.*|clk_lnk[4-7]|rst_lnk[4-7]_n", "north"),
            (r"s_axi_.*|reg_.*|clk_core|rst_core_n|scan_.*|test_mode", "west"),
        ],
    },
}
UTILIZATION_TOLERANCE = 4.0
ASPECT_TOLERANCE = 0.15
CHANNEL_MAX = 12.0
TAP_DISTANCE_MAX = 30.0
SRAM_PIN_KEEPOUT_MIN = 4.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(level):
    settings = {}
    for line in (ROOT / "flow" / f"{level}.cfg").read_text().splitlines():
        match = re.match(rf"{level}\.(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def dump_facts(odb_path, output):
    """Runs inside openroad -python: the facts of a placed database that the targets need."""
    import odb
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    def microns(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                distances = {
                    "west": box.xMin() - die.xMin(),
                    "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(),
                    "north": die.yMax() - box.yMax(),
                }
                side = min(distances, key=distances.get)
                pins.setdefault(bterm.getName(), []).append(
                    {"side": side, "layer": box.getTechLayer().getName(), "type": bterm.getSigType(),
                     "y": (box.yMin() + box.yMax()) / 2 / dbu})

    # SE pins hang on the buffer tree of scan_en after repair, so each net is followed back through buffers.
    net_sources = {}

    def net_source(net):
        if net is None:
            return None
        if net.getId() in net_sources:
            return net_sources[net.getId()]
        source = net.getName()
        if not net.getBTerms():
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if drivers and drivers[0].getInst().getMaster().getName().startswith("BUF"):
                source = net_source(drivers[0].getInst().findITerm("A").getNet())
        net_sources[net.getId()] = source
        return source

    macros = []
    taps = []
    cells = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            pin_x = [mterm_box.xMin() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
                     for mpin in mterm.getMPins() for mterm_box in mpin.getGeometry()]
            role = odb.dbStringProperty_find(inst, "rmg_role")
            macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "box": microns(inst.getBBox()), "role": role.getValue() if role else None,
                           "pins_on_west": bool(pin_x) and max(pin_x) < master.getWidth() / 2})
            continue
        cell_area += area
        x, y = inst.getLocation()
        if master.getType() == "CORE_WELLTAP":
            taps.append([x / dbu, y / dbu])
            continue
        if master.isSequential() or master.getName().startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
            scan_enable = inst.findITerm("SE")
            se_net = net_source(scan_enable.getNet()) if scan_enable else None
            cells.append({"name": inst.getName(), "master": master.getName(), "se": se_net})
    # Cells are counted in the row nearest to them, since global placement leaves them off the rows.
    row_origins = sorted({row.getOrigin()[1] for row in block.getRows()})
    cell_rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        x, y = inst.getLocation()
        index = bisect.bisect_left(row_origins, y)
        row_y = min(row_origins[max(index - 1, 0):index + 1], key=lambda origin: abs(origin - y))
        cell_rows.setdefault(round(row_y / dbu, 3), []).append(round(x / dbu, 3))

    # how far each top pin that feeds a partition lies from the partition pin, across the edge
    offsets = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or not bterm.getBPins():
            continue
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock() and iterm.getInst().getMaster().getName() != "fakeregfile_128x64":
                pin_box = bterm.getBPins()[0].getBoxes()[0]
                partition_box = iterm.getBBox()
                offset = (pin_box.xMin() + pin_box.xMax() - partition_box.xMin() - partition_box.xMax()) / 2
                offsets[bterm.getName()] = abs(offset) / dbu
                break

    blockages = [{"box": microns(blockage.getBBox()), "soft": blockage.isSoft()} for blockage in block.getBlockages()]
    facts = {
        "die": microns(die),
        "core": microns(core),
        "cell_area": cell_area,
        "pins": pins,
        "macros": macros,
        "taps": taps,
        "cell_rows": {str(key): sorted(value) for key, value in cell_rows.items()},
        "sequential": cells,
        "blockages": blockages,
        "partition_pin_offsets": offsets,
        "scan_enable_net": (block.findBTerm("scan_en").getNet().getName()
                            if block.findBTerm("scan_en") and block.findBTerm("scan_en").getNet() else None),
    }
    Path(output).write_text(json.dumps(facts))


def check(level, settings, facts, figures=None):
    """Returns a list of (rule, message) for every target missed, and fills figures with what was measured."""
    target = TARGETS[level]
    faults = []
    figures = {} if figures is None else figures

    def fault(rule, message):
        faults.append((rule, message))

    # outline and utilisation
    core = facts["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * (facts["cell_area"] + macro_area) / core_area
    if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
        fault("utilization", f"{utilization:.1f}% against {target['utilization']}%")
    aspect = core_width / core_height
    figures["utilization_pct"] = round(utilization, 1)
    figures["aspect"] = round(aspect, 2)
    if abs(aspect / target["aspect"] - 1) > ASPECT_TOLERANCE:
        fault("aspect", f"{aspect:.2f}:1 against {target['aspect']}:1")
    if float(settings.get("FLOORPLAN_UTILIZATION", 0)) != target["utilization"]:
        fault("settings", f"FLOORPLAN_UTILIZATION is {settings.get('FLOORPLAN_UTILIZATION')}")

    # The hardened partition and the RTL that the top instantiates without override must agree.
    if "rtl_parameters" in facts:
        words = settings.get("SYNTH_PARAMETERS", "").split()
        for name, value in zip(words[0::2], words[1::2]):
            if facts["rtl_parameters"].get(name) != value:
                fault("settings", f"{name} is {value} in synthesis but {facts['rtl_parameters'].get(name)} in the RTL")

    # routing layers
    if settings.get("PLACE_MAX_LAYER") != target["top_layer"]:
        fault("layers", f"PLACE_MAX_LAYER is {settings.get('PLACE_MAX_LAYER')}, not {target['top_layer']}")
    if settings.get("PDN_TOP_LAYER") != target["top_supply_layer"]:
        fault("layers", f"PDN_TOP_LAYER is {settings.get('PDN_TOP_LAYER')}, not {target['top_supply_layer']}")
    top_index = LAYER_ORDER.index(target["top_layer"])
    for name, shapes in facts["pins"].items():
        for shape in shapes:
            if shape["type"] in ("POWER", "GROUND"):
                if shape["layer"] != target["top_supply_layer"]:
                    fault("layers", f"supply pin {name} on {shape['layer']}")
            elif LAYER_ORDER.index(shape["layer"]) > top_index:
                fault("layers", f"pin {name} on {shape['layer']}, above {target['top_layer']}")

    # pin sides
    for name, shapes in facts["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in target["pin_sides"]:
            if re.fullmatch(pattern, base):
                wrong = [shape["side"] for shape in shapes if shape["side"] != side]
                if wrong:
                    fault("pin_sides", f"{name} on the {wrong[0]} edge, not the {side}")
                break
        else:
            if all(shape["type"] not in ("POWER", "GROUND") for shape in shapes):
                fault("pin_sides", f"{name} has no side in the targets")

    # scan flops
    scan_net = facts["scan_enable_net"]
    figures["scan_flops"] = sum(cell["master"].startswith("SDFH") for cell in facts["sequential"])
    for cell in facts["sequential"]:
        master = cell["master"]
        if master.startswith("ICG"):
            continue
        if not master.startswith("SDFH"):
            fault("scan", f"{cell['name']} is a {master}, not a scan flop")
        elif cell["se"] is None or cell["se"] != scan_net:
            fault("scan", f"{cell['name']} has SE on {cell['se']}, not on scan_en")

    # taps: every cell within reach of a tap in its own row
    taps_by_row = {}
    farthest = 0.0
    for x, y in facts["taps"]:
        taps_by_row.setdefault(round(y, 3), []).append(x)
    for row, xs in facts["cell_rows"].items():
        row_taps = taps_by_row.get(round(float(row), 3), [])
        if not row_taps:
            fault("taps", f"row at y {row} has cells and no tap")
            continue
        far = max(min(abs(x - tap) for tap in row_taps) for x in xs)
        farthest = max(farthest, far)
        if far > TAP_DISTANCE_MAX:
            fault("taps", f"a cell in the row at y {row} lies {far:.1f} um from a tap")

    figures["farthest_from_tap_um"] = round(farthest, 1)
    figures["pins"] = len(facts["pins"])

    # macros
    srams = [m for m in facts["macros"] if m["master"] == "fakeregfile_128x64"]
    ports = [m for m in facts["macros"] if m["master"] == "rmg_port"]
    soft = [b["box"] for b in facts["blockages"] if b["soft"]]
    for sram in srams:
        pins_west = sram["pins_on_west"] != (sram["orient"] in ("MY", "R180"))
        x0, y0, x1, y1 = sram["box"]
        edge = x0 if pins_west else x1
        keepout = [b for b in soft if (b[2] <= edge + 1e-3 and b[2] >= edge - 1e-3 and pins_west)
                   or (b[0] <= edge + 1e-3 and b[0] >= edge - 1e-3 and not pins_west)]
        width = max((b[2] - b[0] for b in keepout), default=0.0)
        if width < SRAM_PIN_KEEPOUT_MIN:
            fault("keepouts", f"{sram['name']} has {width:.1f} um kept free at its pins")
    if level == "rmg_top":
        if len(ports) != 8 or len(srams) != 20:
            fault("macros", f"{len(ports)} partitions and {len(srams)} SRAMs placed")
        middle = (facts["die"][1] + facts["die"][3]) / 2
        south = sorted((p for p in ports if p["box"][1] < middle), key=lambda p: p["box"][0])
        north = sorted((p for p in ports if p["box"][1] >= middle), key=lambda p: p["box"][0])
        for row, orient in ((south, "R0"), (north, "MX")):
            for port in row:
                if port["orient"] != orient:
                    fault("orientation", f"{port['name']} is {port['orient']}, not {orient}")
            for left, right in zip(row, row[1:]):
                channel = right["box"][0] - left["box"][2]
                if channel > CHANNEL_MAX:
                    fault("channels", f"{channel:.1f} um between {left['name']} and {right['name']}")
        # clock entry at the south-west corner
        die_height = facts["die"][3] - facts["die"][1]
        for shape in facts["pins"].get("clk_core", []):
            if shape["side"] != "west" or shape.get("y", 0.0) > 0.1 * die_height:
                fault("pin_sides", f"clk_core enters {shape.get('y', 0.0):.1f} um up the {shape['side']} edge")

        # link pins straight in front of the partition pins that they feed
        for name, offset in facts.get("partition_pin_offsets", {}).items():
            if re.match(r"(lnk\d_|clk_lnk|rst_lnk)", name) and offset > 0.001:
                fault("pin_sides", f"{name} lies {offset:.3f} um aside from its partition pin")

        # The two SRAMs of a bank face each other; the reorder buffer's face the west strip.
        for sram in srams:
            pins_west = sram["pins_on_west"] != (sram["orient"] in ("MY", "R180"))
            role = sram.get("role") or ""
            if role == "reorder":
                if not pins_west:
                    fault("orientation", f"{sram['name']} turns its pins away from the west strip")
                continue
            partners = [other for other in srams if other is not sram and other.get("role") == role]
            if not role.startswith("bank") or len(partners) != 1:
                fault("orientation", f"{sram['name']} has no partner in a bank")
                continue
            partner_east = partners[0]["box"][0] > sram["box"][0]
            if pins_west == partner_east:
                fault("orientation", f"{sram['name']} turns its pins away from {partners[0]['name']}")
    return faults


def run_level(level_dir):
    level_dir = Path(level_dir)
    level = level_dir.name
    placed = [level_dir / "5_place.odb", level_dir / "5_1_gpl.odb"]
    odb_path = next((path for path in placed if path.exists()), None)
    if odb_path is None:
        print(f"{level}: no placed database in {level_dir}")
        return 1
    facts_path = level_dir / "reports" / "targets_facts.json"
    facts_path.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_splash", "-exit", "-python", __file__]
    environment = dict(os.environ, TARGETS_ODB=str(odb_path), TARGETS_FACTS=str(facts_path))
    facts_path.unlink(missing_ok=True)
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not facts_path.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        print(f"{level}: reading {odb_path} failed")
        return 1
    facts = json.loads(facts_path.read_text())
    source = ROOT / "rtl" / f"{level}.sv"
    if source.exists():
        facts["rtl_parameters"] = dict(re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", source.read_text()))
    figures = {}
    faults = check(level, read_settings(level), facts, figures)
    print(f"{level}: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    for rule, message in faults[:50]:
        print(f"FAIL {level} {rule}: {message}")
    if len(faults) > 50:
        print(f"... {len(faults) - 50} more")
    print(f"{level} ({odb_path.name}): {'targets met' if not faults else f'{len(faults)} targets missed'}")
    return 1 if faults else 0


def self_test(case_dir):
    """Each case must miss exactly the rules that it names."""
    passed = failed = 0
    for case_path in sorted(Path(case_dir).glob("*.json")):
        case = json.loads(case_path.read_text())
        faults = check(case["level"], case["settings"], case["facts"])
        for rule, message in faults:
            print(f"  {case_path.name} misses {rule}: {message}")
        rules = {rule for rule, _ in faults}
        expected = set(case["expect"])
        if rules == expected:
            passed += 1
            print(f"ok {case_path.name}: misses {sorted(rules)}")
        else:
            failed += 1
            print(f"FAIL {case_path.name}: misses {sorted(rules)}, expected {sorted(expected)}")
    if passed + failed == 0:
        print(f"no cases in {case_dir}")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    if "TARGETS_ODB" in os.environ:
        dump_facts(os.environ["TARGETS_ODB"], os.environ["TARGETS_FACTS"])
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", help="level build folders, e.g. build/rmg_port")
    parser.add_argument("--selftest", metavar="DIR")
    args = parser.parse_args()
    status = 0
    if args.selftest:
        status |= self_test(args.selftest)
    for level_dir in args.levels:
        status |= run_level(level_dir)
    if not args.selftest and not args.levels:
        parser.error("name a level folder or --selftest")
    return status


if __name__ == "__main__":
    sys.exit(main())

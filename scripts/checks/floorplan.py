"""Utilization of a level against its target, and the channels between the partitions of the top."""
import argparse
import re
import sys
from pathlib import Path

TARGET_PCT = {"rmg_port": 58.0, "rmg_top": 52.0}
# The target is a placement density (the specification, section Where 58% and 52% come from), so we measure it
# without the clock-tree and hold buffers that come later, within 2 points.
TOLERANCE_PCT = 2.0
# A port routes without detours up to about 65% with every cell counted.
FINAL_MAX_PCT = {"rmg_port": 65.0}
CHANNEL_MAX_UM = 12.0
LATER_CELLS = re.compile(r"(clkbuf|clkload|delaybuf|hold)")


def measure(odb_path):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    figures = {"level": block.getName(), "core_um2": core.dx() * core.dy() / dbu / dbu, "cells_um2": 0.0,
               "later_um2": 0.0, "macros_um2": 0.0, "partitions": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            figures["macros_um2"] += size
            if master.getName() == "rmg_port":
                box = inst.getBBox()
                figures["partitions"].append((inst.getName(), box.xMin() / dbu, box.yMin() / dbu,
                                              box.xMax() / dbu, box.yMax() / dbu))
            continue
        if master.getName().startswith(("DECAP", "FILLER")):
            continue
        figures["cells_um2"] += size
        if LATER_CELLS.match(inst.getName()):
            figures["later_um2"] += size
    return figures


def judge_utilization(figures):
    level = figures["level"]
    if level not in TARGET_PCT:
        print(f"FAIL floorplan: level {level} has no utilization target")
        return False
    total = 100.0 * (figures["cells_um2"] + figures["macros_um2"]) / figures["core_um2"]
    placed = 100.0 * (figures["cells_um2"] - figures["later_um2"] + figures["macros_um2"]) / figures["core_um2"]
    target = TARGET_PCT[level]
    placed_ok = abs(placed - target) <= TOLERANCE_PCT
    print(f"{'PASS' if placed_ok else 'FAIL'} floorplan {level} utilization without tree and hold buffers: "
          f"{placed:.1f}% (target {target}% within {TOLERANCE_PCT} points)")
    passed = placed_ok
    if level in FINAL_MAX_PCT:
        total_ok = total <= FINAL_MAX_PCT[level]
        passed &= total_ok
        print(f"{'PASS' if total_ok else 'FAIL'} floorplan {level} utilization with every cell: {total:.1f}% "
              f"(at most {FINAL_MAX_PCT[level]}%)")
    else:
        print(f"PASS floorplan {level} utilization with every cell: {total:.1f}% (reported only)")
    return passed


def judge_channels(figures):
    """Neighbours in each row of partitions, west to east, and the gap between them."""
    partitions = figures["partitions"]
    if len(partitions) != 8:
        print(f"FAIL floorplan channels: {len(partitions)} partitions found, 8 expected")
        return False
    rows = {}
    for partition in partitions:
        rows.setdefault(round(partition[2], 1), []).append(partition)
    if len(rows) != 2:
        print(f"FAIL floorplan channels: the partitions stand in {len(rows)} rows, 2 expected")
        return False
    passed = True
    for row in rows.values():
        row.sort(key=lambda partition: partition[1])
        for west, east in zip(row, row[1:]):
            width = east[1] - west[3]
            overlap_y = min(west[4], east[4]) - max(west[2], east[2])
            ok = 0 < width <= CHANNEL_MAX_UM and overlap_y > 0
            passed &= ok
            print(f"{'PASS' if ok else 'FAIL'} floorplan channel {west[0]} to {east[0]}: {width:.2f} um "
                  f"(at most {CHANNEL_MAX_UM} um)")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        print(f"FAIL floorplan: can't run: {args.odb} is missing")
        sys.exit(1)
    figures = measure(args.odb)
    passed = judge_utilization(figures)
    if figures["level"] == "rmg_top":
        passed &= judge_channels(figures)
    elif figures["partitions"]:
        print(f"FAIL floorplan: {figures['level']} instances partitions")
        passed = False
    sys.exit(0 if passed else 1)


main()

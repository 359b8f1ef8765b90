"""Hold-buffer share of standard-cell area and SLVT share of cells, per level and over the hierarchy."""
import argparse
import sys
from pathlib import Path

HOLD_AREA_MAX_PCT = 10.0
SLVT_CELLS_MAX_PCT = 32.0


def count_cells(odb_path):
    """Cells, area, hold buffers and SLVT cells of a database, with taps, fill and decap left out, and the
    hardened partitions that it instances."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    counts = {"name": block.getName(), "cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "slvt": 0, "partitions": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["partitions"] += master.getName() == "rmg_port"
            continue
        if master.getType() != "CORE" or master.getName().startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        counts["cells"] += 1
        counts["area"] += size
        counts["slvt"] += master.getName().endswith("_SL")
        # hold buffers, named hold<N>
        if inst.getName().startswith("hold"):
            counts["hold_cells"] += 1
            counts["hold_area"] += size
    return counts


def judge(label, counts):
    if counts["cells"] == 0:
        print(f"FAIL cell share {label}: no standard cell found")
        return False
    hold_pct = 100.0 * counts["hold_area"] / counts["area"]
    slvt_pct = 100.0 * counts["slvt"] / counts["cells"]
    hold_ok = hold_pct < HOLD_AREA_MAX_PCT
    slvt_ok = slvt_pct <= SLVT_CELLS_MAX_PCT
    print(f"{'PASS' if hold_ok else 'FAIL'} cell share {label} hold buffers: {counts['hold_cells']} cells, "
          f"{counts['hold_area']:.1f} of {counts['area']:.1f} um2, {hold_pct:.2f}% (under {HOLD_AREA_MAX_PCT}%)")
    print(f"{'PASS' if slvt_ok else 'FAIL'} cell share {label} SLVT: {counts['slvt']} of {counts['cells']} cells, "
          f"{slvt_pct:.2f}% (at most {SLVT_CELLS_MAX_PCT}%)")
    return hold_ok and slvt_ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition-odb", help="the hardened port, for the share over the whole hierarchy")
    args = parser.parse_args()

    paths = [args.odb] + ([args.partition_odb] if args.partition_odb else [])
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        print(f"FAIL cell share: can't run: {', '.join(missing)} missing")
        sys.exit(1)
    level = count_cells(args.odb)
    passed = judge(level["name"], level)
    if level["partitions"] and not args.partition_odb:
        print(f"FAIL cell share: {level['partitions']} partitions are instanced, but no partition database was given")
        passed = False
    if args.partition_odb:
        if not level["partitions"]:
            print("FAIL cell share: a partition database was given, but the level instances no partition")
            sys.exit(1)
        partition = count_cells(args.partition_odb)
        passed &= judge("rmg_port", partition)
        whole = {key: level[key] + level["partitions"] * partition[key] for key in level
                 if key not in ("name", "partitions")}
        passed &= judge(f"hierarchy with {level['partitions']} ports", whole)
    sys.exit(0 if passed else 1)


main()

#!/usr/bin/env python3
"""Clock-network slew at every corner and mode against the level's SDC clock-path limit."""
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sta_sessions import CORNERS, run_session

MODES = ["func", "shift"]
KINDS = ["register clock", "macro clock", "buffer input", "buffer output", "inverter input", "inverter output",
         "gate input", "gate output", "logic input", "logic output", "other input", "other output"]
LISTED_OVER = 10


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("clock", "limit_ps", "pin", "kind", "slew_ps"):
            if row.get(key) is None:
                raise ValueError(f"{path}: row without {key}: {row}")
        if row["pin"]:
            row["slew_ps"] = float(row["slew_ps"])
    return rows


def judge(rows, label):
    limits = {row["clock"]: row["limit_ps"] for row in rows if not row["pin"]}
    pins = [row for row in rows if row["pin"]]
    passed = True
    if not limits:
        print(f"FAIL clock slew {label}: the SDC defines no clock")
        return False

    for clock in sorted(limits):
        members = [row for row in pins if row["clock"] == clock]
        if not limits[clock]:
            print(f"FAIL clock slew {label} {clock}: the SDC sets no clock-path limit (set_max_transition -clock_path), "
                  f"{len(members)} clock-network pins left unjudged")
            passed = False
            continue
        limit = float(limits[clock])
        if not members:
            print(f"FAIL clock slew {label} {clock}: no clock-network pin found")
            passed = False
            continue
        over = sorted((row for row in members if row["slew_ps"] > limit), key=lambda row: -row["slew_ps"])
        worst = max(members, key=lambda row: row["slew_ps"])
        ok = not over
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} clock slew {label} {clock}: {len(over)} of {len(members)} pins over "
              f"{limit:g} ps, worst {worst['slew_ps']:.1f} ps at {worst['pin']} ({worst['kind']})")
        counts = Counter(row["kind"] for row in members)
        kinds = [kind for kind in KINDS if counts[kind]] + sorted(set(counts) - set(KINDS))
        print(f"  pins by kind: {', '.join(f'{kind} {counts[kind]}' for kind in kinds)}")
        for row in over[:LISTED_OVER]:
            print(f"  over: {row['slew_ps']:.1f} ps at {row['pin']} ({row['kind']})")
        if len(over) > LISTED_OVER:
            print(f"  over: {len(over) - LISTED_OVER} more")

    for clock in sorted({row["clock"] for row in pins} - set(limits) - {"-"}):
        print(f"FAIL clock slew {label} {clock}: a clock that the SDC does not define reaches the tree")
        passed = False
    idle = [row for row in pins if row["clock"] == "-"]
    if idle:
        print(f"note clock slew {label}: {len(idle)} clock-network pins carry no clock in this mode (held by a constant "
              "or case analysis) and have no edge to judge")
    return passed


def sets_transition(path):
    """True where the SDC or a file it sources from the project calls set_max_transition at all."""
    texts = [path.read_text()]
    for sourced in re.findall(r"(?m)^\s*source\s+(\S+)", texts[0]):
        if Path(sourced).is_file() and not sourced.startswith("/opt/"):
            texts.append(Path(sourced).read_text())
    return any(re.search(r"(?m)^\s*set_max_transition\b", text) for text in texts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rmg_port", "rmg_top"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work")
    parser.add_argument("--table", help="judge this table alone")
    args = parser.parse_args()

    # one table
    if args.table:
        try:
            rows = read_table(args.table)
        except (OSError, ValueError) as error:
            print(f"FAIL clock slew {args.table}: can't run: {error}")
            sys.exit(1)
        sys.exit(0 if judge(rows, Path(args.table).stem) else 1)

    if not args.level or not args.work:
        parser.error("--level and --work are needed without --table")
    sdc_files = {mode: Path(args.constraints) / f"{args.level}.{mode}.sdc" for mode in MODES}
    missing = [str(path) for path in sdc_files.values() if not path.is_file()]
    if missing:
        print(f"FAIL clock slew {args.level}: can't run: {', '.join(missing)} missing")
        sys.exit(1)

    # The specification requires a clock-path limit in every mode, so an SDC without one fails before timing.
    passed = True
    for mode in MODES:
        if not sets_transition(sdc_files[mode]):
            print(f"FAIL clock slew {args.level} {mode}: {sdc_files[mode]} sets no clock-path limit "
                  "(set_max_transition -clock_path)")
            passed = False
            continue
        for corner in CORNERS:
            table = Path(args.work) / f"clock_slew_{mode}_{corner}.tsv"
            try:
                run_session(Path(__file__).parent / "clock_slew.tcl", args.level, mode, corner, sdc_files[mode], table)
                passed &= judge(read_table(table), f"{mode} {corner}")
            except (RuntimeError, OSError, ValueError, KeyError) as error:
                print(f"FAIL clock slew {args.level} {mode} {corner}: can't run: {error}")
                passed = False
    sys.exit(0 if passed else 1)


main()

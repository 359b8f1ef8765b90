#!/usr/bin/env python3
"""Clock-network slew at every corner and mode, where the level's SDC limits it."""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sta_sessions import CORNERS, run_session

MODES = ["func", "shift"]


def judge(table, mode, corner):
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    limits = {row["clock"]: float(row["limit_ps"]) for row in rows if row["limit_ps"]}
    passed = True
    for clock, limit in sorted(limits.items()):
        pins = [(float(row["slew_ps"]), row["pin"]) for row in rows if row["clock"] == clock and row["pin"]]
        if not pins:
            print(f"FAIL clock slew {mode} {corner} {clock}: no clock-network pin found")
            passed = False
            continue
        over = [pin for pin in pins if pin[0] > limit]
        worst = max(pins)
        ok = not over
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} clock slew {mode} {corner} {clock}: {len(over)} of {len(pins)} pins over "
              f"{limit:g} ps, worst {worst[0]:.1f} ps at {worst[1]}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    sdc_files = {mode: Path(args.constraints) / f"{args.level}.{mode}.sdc" for mode in MODES}
    missing = [str(path) for path in sdc_files.values() if not path.is_file()]
    if missing:
        print(f"FAIL clock slew {args.level}: can't run: {', '.join(missing)} missing")
        sys.exit(1)
    # limits from the SDC only
    limited = []
    for mode, path in sdc_files.items():
        texts = [path.read_text()]
        for sourced in re.findall(r"(?m)^\s*source\s+(\S+)", texts[0]):
            if Path(sourced).is_file() and not sourced.startswith("/opt/"):
                texts.append(Path(sourced).read_text())
        if any(re.search(r"(?m)^\s*set_max_transition\b.*-clock_path", text) for text in texts):
            limited.append(mode)
    if not limited:
        print(f"PASS clock slew {args.level}: no SDC of the level under {args.constraints}/ sets "
              "set_max_transition -clock_path, so there is no limit to measure against")
        sys.exit(0)

    passed = True
    for mode in limited:
        for corner in CORNERS:
            table = Path(args.work) / f"clock_slew_{mode}_{corner}.tsv"
            try:
                run_session(Path(__file__).parent / "clock_slew.tcl", args.level, mode, corner, sdc_files[mode], table)
                passed &= judge(table, mode, corner)
            except (RuntimeError, OSError, ValueError, KeyError) as error:
                print(f"FAIL clock slew {args.level} {mode} {corner}: can't run: {error}")
                passed = False
    sys.exit(0 if passed else 1)


main()

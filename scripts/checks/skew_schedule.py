#!/usr/bin/env python3
"""Achieved clock latency offsets against the skew schedule, at SS."""
import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path

OFFSET_MAX_PS = 150.0
TOLERANCE_MAX_PS = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--table", required=True, help="clock_latency.tcl's table of the schedule's level at SS")
    args = parser.parse_args()

    try:
        schedule = tomllib.loads(Path(args.schedule).read_text())
        with open(args.table, newline="") as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t")]
        level = schedule["level"]
        clock = schedule["clock"]
        tolerance = float(schedule["tolerance_ps"])
        groups = schedule["group"]
        for row in rows:
            row["latency_ps"] = float(row["latency_ps"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL skew schedule: can't run: {error}")
        sys.exit(1)

    if level != args.level:
        print(f"PASS skew schedule {args.level}: {args.schedule} plans {level} only, so {args.level} has no "
              "scheduled latency")
        sys.exit(0)

    passed = True
    if schedule.get("corner") != "SS":
        print(f"FAIL skew schedule: planned at corner {schedule.get('corner')}, the specification judges SS")
        passed = False
    if tolerance > TOLERANCE_MAX_PS:
        print(f"FAIL skew schedule: tolerance {tolerance} ps is wider than {TOLERANCE_MAX_PS} ps")
        passed = False

    sinks = [row for row in rows if row["kind"] in ("sink", "macro") and row["clock"] == clock]
    members = {}
    for group in groups:
        members[group["name"]] = [row for row in sinks
                                  if any(fnmatch.fnmatchcase(row["pin"], pattern) for pattern in group["pins"])]
    scheduled = {row["pin"] for rows_of_group in members.values() for row in rows_of_group}
    # zero at the mean of unscheduled registers
    reference = [row["latency_ps"] for row in sinks
                 if row["kind"] == "sink" and row["group"] == level and row["pin"] not in scheduled]
    if not reference:
        print(f"FAIL skew schedule: no {clock} register of {level} in {args.table}")
        sys.exit(1)
    mean = sum(reference) / len(reference)
    print(f"PASS skew schedule mean {clock} arrival at {len(reference)} registers of {level}: {mean:.1f} ps")

    for group in groups:
        planned = float(group["offset_ps"])
        found = members[group["name"]]
        if abs(planned) > OFFSET_MAX_PS:
            print(f"FAIL skew schedule {group['name']}: planned offset {planned} ps is over {OFFSET_MAX_PS} ps")
            passed = False
        if not group.get("reason", "").strip():
            print(f"FAIL skew schedule {group['name']}: no written reason")
            passed = False
        for pattern in group["pins"]:
            if not any(fnmatch.fnmatchcase(row["pin"], pattern) for row in found):
                print(f"FAIL skew schedule {group['name']}: {pattern} matches no {clock} sink")
                passed = False
        if not found:
            continue
        offsets = [row["latency_ps"] - mean for row in found]
        worst = max(found, key=lambda row: abs(row["latency_ps"] - mean - planned))
        error = worst["latency_ps"] - mean - planned
        ok = abs(error) <= tolerance
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'} skew schedule {group['name']}: {len(found)} pins at {min(offsets):+.1f} to "
              f"{max(offsets):+.1f} ps against {planned:+.1f} ps planned, worst {error:+.1f} ps at {worst['pin']} "
              f"(within {tolerance} ps)")
    sys.exit(0 if passed else 1)


main()

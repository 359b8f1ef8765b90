#!/usr/bin/env python3
"""Insertion delay and skew of every clock at SS, from the table that clock_latency.tcl writes."""
import argparse
import csv
import re
import sys
from pathlib import Path

CORE_INSERTION_MAX_PS = 600.0
PORT_REGISTER_SKEW_MAX_PS = 100.0
LINK_INSERTION_MAX_PS = 350.0
LINK_SKEW_MAX_PS = 80.0


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["latency_ps"] = float(row["latency_ps"])
    return rows


def spread(rows):
    values = [row["latency_ps"] for row in rows]
    return min(values), max(values)


def verdict(passed):
    return "PASS" if passed else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL clock tree {args.level}: can't run: {error}")
        sys.exit(1)
    sinks = [row for row in rows if row["kind"] in ("sink", "macro")]
    clocks = sorted({row["clock"] for row in sinks})
    expected = ["clk_core", "clk_lnk"] if args.level == "rmg_port" else ["clk_core"] + [f"clk_lnk{n}" for n in range(8)]
    passed = True
    for clock in expected:
        if clock not in clocks:
            print(f"FAIL clock tree {clock}: no sink found")
            passed = False

    for clock in clocks:
        members = [row for row in sinks if row["clock"] == clock]
        low, high = spread(members)
        if clock == "clk_core":
            ok = high <= CORE_INSERTION_MAX_PS
            scope = "partitions included" if args.level == "rmg_top" else "of which the top's tree takes the rest"
            print(f"{verdict(ok)} clock tree clk_core insertion: {len(members)} sinks, {low:.1f} to {high:.1f} ps "
                  f"(at most {CORE_INSERTION_MAX_PS} ps, {scope})")
            passed &= ok
        elif re.fullmatch(r"clk_lnk\d*", clock):
            ok = high <= LINK_INSERTION_MAX_PS
            print(f"{verdict(ok)} clock tree {clock} insertion: {len(members)} sinks, {low:.1f} to {high:.1f} ps "
                  f"(at most {LINK_INSERTION_MAX_PS} ps)")
            passed &= ok
            ok = high - low <= LINK_SKEW_MAX_PS
            print(f"{verdict(ok)} clock tree {clock} skew: {high - low:.1f} ps (at most {LINK_SKEW_MAX_PS} ps)")
            passed &= ok
        else:
            print(f"FAIL clock tree {clock}: a clock that the specification does not name")
            passed = False

    # port registers judged at the top
    if args.level == "rmg_top":
        groups = sorted({row["group"] for row in rows if row["kind"] == "port_register"})
        if len(groups) != 8:
            print(f"FAIL clock tree: port registers found for {len(groups)} of 8 partitions")
            passed = False
        for group in groups:
            members = [row for row in rows if row["kind"] == "port_register" and row["group"] == group
                       and row["clock"] == "clk_core"]
            inside = sum(row["pin"].startswith(group + "/") for row in members)
            low, high = spread(members)
            ok = high - low <= PORT_REGISTER_SKEW_MAX_PS and 0 < inside < len(members)
            print(f"{verdict(ok)} clock tree clk_core skew at {group} port registers: {high - low:.1f} ps over "
                  f"{inside} registers inside and {len(members) - inside} at the top "
                  f"(at most {PORT_REGISTER_SKEW_MAX_PS} ps)")
            passed &= ok
            # the two ends on each side
            for side, rows_of_side in (("inside", [row for row in members if row["pin"].startswith(group + "/")]),
                                       ("top", [row for row in members if not row["pin"].startswith(group + "/")])):
                if not rows_of_side:
                    continue
                ordered = sorted(rows_of_side, key=lambda row: row["latency_ps"])
                print(f"     {group} {side}: earliest {ordered[0]['latency_ps']:.1f} ps {ordered[0]['pin']}, "
                      f"latest {ordered[-1]['latency_ps']:.1f} ps {ordered[-1]['pin']}")
    sys.exit(0 if passed else 1)


main()

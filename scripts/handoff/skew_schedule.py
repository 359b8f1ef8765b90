#!/usr/bin/env python3
"""The skew schedule with the latencies that the final run achieved beside each group."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

MEAN = re.compile(r"^PASS skew schedule mean (\S+) arrival at (\d+) registers of (\S+): (-?[\d.]+) ps$")
GROUP = re.compile(r"^(PASS|FAIL) skew schedule (\S+): (\d+) pins at ([-+]?[\d.]+) to ([-+]?[\d.]+) ps against "
                   r"([-+]?[\d.]+) ps planned, worst ([-+]?[\d.]+) ps at (\S+) \(within ([\d.]+) ps\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--check", required=True, help="the output of scripts/checks/skew_schedule.py on the run")
    parser.add_argument("--run", required=True, help="the run that the check measured")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.schedule).read_text()
        schedule = tomllib.loads(text)
        lines = Path(args.check).read_text().splitlines()
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL handoff skew schedule: can't run: {error}")
        sys.exit(1)

    mean = None
    achieved = {}
    for line in lines:
        if match := MEAN.match(line):
            mean = match
        elif match := GROUP.match(line):
            achieved[match.group(2)] = match
        elif "can't run" in line:
            print(f"FAIL handoff skew schedule: the check did not run: {line}")
            sys.exit(1)
    names = [group["name"] for group in schedule.get("group", [])]
    missing = [name for name in names if name not in achieved]
    if mean is None or not names or missing:
        print(f"FAIL handoff skew schedule: {args.check} gives no mean or no achieved latency for "
              f"{', '.join(missing) or 'any group'}")
        sys.exit(1)

    # run figures after the schedule keys
    header = (f"\n# Achieved at {schedule['corner']} on {args.run}: the own skew-schedule check against the mean "
              f"{mean.group(1)} arrival at {mean.group(2)} registers\n"
              f"achieved_run = \"{args.run}\"\n"
              f"achieved_mean_ps = {float(mean.group(4))}\n\n")
    blocks = re.split(r"(?m)^(?=\[\[group\]\])", text)
    output = [blocks[0].rstrip("\n") + "\n" + header]
    for block in blocks[1:]:
        name = re.search(r'(?m)^name\s*=\s*"([^"]+)"', block).group(1)
        match = achieved[name]
        output.append(block.rstrip("\n") + "\n"
                      f"achieved_pins = {int(match.group(3))}\n"
                      f"achieved_low_ps = {float(match.group(4))}\n"
                      f"achieved_high_ps = {float(match.group(5))}\n"
                      f"achieved_worst_error_ps = {float(match.group(7))}\n"
                      f"achieved_worst_pin = \"{match.group(8)}\"\n"
                      f"achieved_within_tolerance = {'true' if match.group(1) == 'PASS' else 'false'}\n\n")
    result = "".join(output).rstrip("\n") + "\n"

    try:
        written = tomllib.loads(result)
    except tomllib.TOMLDecodeError as error:
        print(f"FAIL handoff skew schedule: the written schedule does not parse: {error}")
        sys.exit(1)
    if [group["name"] for group in written["group"]] != names:
        print("FAIL handoff skew schedule: the written schedule lost a group")
        sys.exit(1)
    Path(args.output).write_text(result)
    for group in written["group"]:
        state = "within" if group["achieved_within_tolerance"] else "outside"
        print(f"{group['name']}: {group['achieved_low_ps']:+.1f} to {group['achieved_high_ps']:+.1f} ps against "
              f"{group['offset_ps']:+d} ps, {state} {written['tolerance_ps']} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat setup and hold across the hierarchy, one sta session a corner and mode."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sta_sessions import CORNERS, run_session

MODES = ["func", "shift"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flat-sdc", help="constraints that only the flat view needs, read after the level's SDC")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    args = parser.parse_args()

    passed = True
    for mode in args.modes:
        for corner in args.corners:
            results = Path(args.work) / f"flat_timing_{mode}_{corner}.txt"
            try:
                run_session(Path(__file__).parent / "flat_timing.tcl", args.level, mode, corner,
                            Path(args.constraints) / f"{args.level}.{mode}.sdc", results,
                            extra_sdc=args.flat_sdc)
                lines = results.read_text().splitlines()
            except (RuntimeError, OSError) as error:
                print(f"FAIL flat timing {args.level} {mode} {corner}: can't run: {error}")
                passed = False
                continue
            judged = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
            if not any(re.match(r"(PASS|FAIL) .* parasitics: ", line) for line in judged):
                print(f"FAIL flat timing {args.level} {mode} {corner}: can't run, no annotation count")
                passed = False
            if not any(re.match(r"(PASS|FAIL) .* (setup|hold) ", line) for line in judged):
                print(f"FAIL flat timing {args.level} {mode} {corner}: no clock was timed")
                passed = False
            passed &= all(line.startswith("PASS") for line in judged)
            print("\n".join(lines))
    sys.exit(0 if passed else 1)


main()

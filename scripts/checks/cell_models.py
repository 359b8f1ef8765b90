#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in every threshold flavor used by the netlists."""
import argparse
import os
import re
import sys
from pathlib import Path

FLAVORS = ["R", "L", "SL"]
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def split_modules(text):
    """Returns the text outside modules (primitives and directives) and the list of module bodies."""
    outside = []
    modules = []
    for piece in re.split(r"(?m)^(?=module\s)", text):
        if piece.startswith("module"):
            body, _, rest = piece.partition("endmodule")
            modules.append(body + "endmodule\n")
            outside.append(rest)
        else:
            outside.append(piece)
    return "".join(outside), modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only, and the LVT and SLVT cells have the same function and pins.
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    lines = ["`timescale 1ns/10ps\n"]
    names = set()
    for file_name in MODEL_FILES:
        path = folder / file_name
        if not path.is_file():
            sys.exit(f"FAIL cell models: {path} is missing")
        outside, modules = split_modules(path.read_text())
        lines.append(outside)
        for module in modules:
            name = re.match(r"module\s+(\w+)_R\b", module)
            if not name:
                sys.exit(f"FAIL cell models: unexpected module in {file_name}: {module.splitlines()[0]}")
            # Flop and latch outputs get 10 ps, so that a zero-delay clock tree can't race its own data.
            module = re.sub(r"\bbuf \((QN?), int_fwire_IQN?\)", lambda found: found.group(0).replace("buf ", "buf #0.01 "),
                            module)
            for flavor in FLAVORS:
                renamed = f"{name.group(1)}_{flavor}"
                if renamed in names:
                    continue
                names.add(renamed)
                lines.append(re.sub(r"^module\s+\w+", f"module {renamed}", module, count=1))
    Path(args.output).write_text("".join(lines))
    print(f"cell models: {len(names)} cells in {args.output}")


main()

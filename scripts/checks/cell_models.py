#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in every threshold flavor used by the netlists."""
import argparse
import itertools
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
GATE = re.compile(r"(?m)^\s*(\w+)\s*(#[\d.]+\s*)?\(([^)]*)\);")
# Verilog primitive input limit
TABLE_INPUTS = 10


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


# four-state values, z as x
def invert(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def conjunction(values):
    if "0" in values:
        return "0"
    return "x" if "x" in values else "1"


def disjunction(values):
    if "1" in values:
        return "1"
    return "x" if "x" in values else "0"


GATE_FUNCTIONS = {
    "buf": lambda values: values[0] if values[0] in "01" else "x",
    "not": lambda values: invert(values[0]),
    "and": conjunction,
    "or": disjunction,
}


def table_rows(function, count):
    """Rows of a combinational primitive: for outputs 0 and 1, cubes grown from each point not yet covered,
    with ? (any of 0, 1 and x) wherever the output still holds. Inputs that no row matches give X."""
    outputs = {inputs: function(inputs) for inputs in itertools.product("01x", repeat=count)}

    def points(cube):
        return itertools.product(*["01x" if value == "?" else value for value in cube])

    rows = []
    for output in "01":
        uncovered = {inputs for inputs, value in outputs.items() if value == output}
        while uncovered:
            cube = list(min(uncovered))
            for index in range(count):
                trial = cube[:index] + ["?"] + cube[index + 1:]
                if all(outputs[point] == output for point in points(trial)):
                    cube = trial
            uncovered -= set(points(cube))
            rows.append(" ".join(cube) + f" : {output};")
    return rows


def reduce_module(module, name, tables):
    """The module with its timing part left out and each combinational cone of its function made one primitive.

    The kit's models spend most of their gates on timing checks, and a zero-delay network of small gates costs
    an event per gate. A primitive whose table is the network's own four-state result keeps the function
    exactly, X included, at one event. Sequential primitives and delayed buffers stay as the kit wrote them."""
    header = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?\s*;", module)
    ports = [port.strip() for port in (header.group(1) or "").split(",") if port.strip()]
    directions = {}
    for direction, names in re.findall(r"(?m)^\s*(input|output)\s+([^;]*);", module):
        for port in names.split(","):
            directions[port.strip()] = direction
    function = module.split("// Function", 1)[1] if "// Function" in module else ""
    function = re.split(r"// Timing|\bspecify\b|\bendmodule\b", function)[0]
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)

    gates = []
    sequential = []
    for kind, delay, terminals in GATE.findall(function):
        terminals = [terminal.strip() for terminal in terminals.split(",")]
        if kind.startswith("altos_"):
            sequential.append((kind, terminals))
        elif kind in GATE_FUNCTIONS and not delay:
            gates.append((kind, terminals[0], terminals[1:]))
        elif kind == "buf" and delay:
            sequential.append((f"buf {delay.strip()}", terminals))
        else:
            raise ValueError(f"{name}: gate '{kind}' is not understood")
    drivers = {output: (kind, inputs) for kind, output, inputs in gates}

    # cone roots
    roots = [port for port in ports if directions.get(port) == "output" and port in drivers]
    for _, terminals in sequential:
        roots += [terminal for terminal in terminals[1:] if terminal in drivers and terminal not in roots]

    lines = []
    written = set()
    for root in roots:
        support = []
        gate_count = 0
        pending = [root]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in drivers:
                gate_count += 1
                pending += drivers[net][1]
            elif net not in support:
                support.append(net)
        support.sort(key=lambda net: ports.index(net) if net in ports else len(ports))
        if gate_count == 1 or len(support) > TABLE_INPUTS:
            lines += [f"\t{kind} ({output}, {', '.join(inputs)});" for kind, output, inputs in gates
                      if output in visited and output not in written]
            written |= visited
            continue

        def evaluate(inputs, support=support):
            known = dict(zip(support, inputs))

            def value(net):
                if net not in known:
                    kind, operands = drivers[net]
                    known[net] = GATE_FUNCTIONS[kind]([value(operand) for operand in operands])
                return known[net]
            return value(root)

        table = f"{name}_{root}"
        if table not in tables:
            rows = "\n".join(f"\t\t{row}" for row in table_rows(evaluate, len(support)))
            tables[table] = (f"primitive {table} ({root}, {', '.join(support)});\n\toutput {root};\n"
                             f"\tinput {', '.join(support)};\n\ttable\n{rows}\n\tendtable\nendprimitive\n")
        lines.append(f"\t{table} ({root}, {', '.join(support)});")
    for kind, terminals in sequential:
        lines.append(f"\t{kind} ({', '.join(terminals)});")

    nets = sorted({net for line in lines for net in re.findall(r"[A-Za-z_]\w*", line.split("(", 1)[1])}
                  - set(ports) - {"notifier"})
    text = [f"module {name} ({', '.join(ports)});" if ports else f"module {name};"]
    text += [f"\t{directions[port]} {port};" for port in ports if port in directions]
    if "notifier" in function:
        text.append("\treg notifier;")
    if nets:
        text.append(f"\twire {', '.join(nets)};")
    return "\n".join(text + lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # We use the RVT models for every threshold, because the kit ships no others and the functions and pins match.
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    lines = ["`timescale 1ns/10ps\n"]
    names = set()
    tables = {}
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
            # We give flop and latch outputs 10 ps, so that a zero-delay clock tree can't race its own data.
            module = re.sub(r"\bbuf \((QN?), int_fwire_IQN?\)", lambda found: found.group(0).replace("buf ", "buf #0.01 "),
                            module)
            base = name.group(1).removesuffix("_ASAP7_75t")
            try:
                reduced = reduce_module(module, base, tables)
            except ValueError as error:
                sys.exit(f"FAIL cell models: {error}")
            for flavor in FLAVORS:
                renamed = f"{name.group(1)}_{flavor}"
                if renamed in names:
                    continue
                names.add(renamed)
                lines.append(re.sub(r"^module\s+\w+", f"module {renamed}", reduced, count=1))
    lines += tables.values()
    Path(args.output).write_text("".join(lines))
    print(f"cell models: {len(names)} cells in {args.output}")


main()

"""Ports and scan cones of a gate-level netlist, and Icarus runs of a testbench around it."""
import re
import subprocess
from pathlib import Path

NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
INSTANCE = re.compile(r"(?ms)^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;")
CONNECTION = re.compile(r"(?s)\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)")
DECLARATION = re.compile(r"(?m)^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
ASSIGNMENT = re.compile(r"(?m)^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;")
KEYWORDS = {"input", "output", "inout", "wire", "module", "assign", "reg", "supply0", "supply1"}


def read_ports(netlist_files, module):
    """Returns [(direction, name, width)] of the module's ports, from a netlist written by OpenROAD or Yosys."""
    for path in netlist_files:
        text = Path(path).read_text()
        match = re.search(rf"(?ms)^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text)
        if not match:
            continue
        ports = []
        for direction, msb, lsb, names in re.findall(
                r"(?m)^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1)):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports.append((direction, name.strip(), width))
        if not ports:
            raise ValueError(f"module {module} in {path} declares no ports")
        return ports
    raise ValueError(f"module {module} is in none of {', '.join(map(str, netlist_files))}")


def instance_text(module, ports, connect):
    """The instance of the netlist's top, with connect(direction, name, width) giving each port's expression."""
    lines = [f"  {module} dut ("]
    lines.append(",\n".join(f"    .{name}({connect(direction, name, width)})" for direction, name, width in ports))
    lines.append("  );")
    return "\n".join(lines)


def run_icarus(work, bench, sources, top, timeout):
    """Compiles and runs the bench; returns the simulator's output, or raises on a failure to run."""
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench_path = work / f"{top}.v"
    bench_path.write_text(bench)
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top]
    command += [str(source) for source in sources] + [str(bench_path)]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"iverilog took over {timeout} s")
    (work / f"{top}.build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise RuntimeError(f"iverilog failed, see {work / (top + '.build.log')}: "
                          + " ".join(build.stderr.splitlines()[:3]))
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the simulation took over {timeout} s")
    (work / f"{top}.log").write_text(run.stdout + run.stderr)
    binary.unlink()
    if run.returncode != 0:
        raise RuntimeError(f"vvp stopped with code {run.returncode}, see {work / (top + '.log')}")
    return run.stdout


def model_pins(model_files):
    """{module: {pin: direction}} of every module in the model files, in either port style."""
    pins = {}
    for path in model_files:
        text = Path(path).read_text()
        for name, header, body in re.findall(r"(?ms)^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text):
            directions = {}
            for direction, names in re.findall(r"(?m)^\s*(input|output|inout)\b([^;]*);", body):
                for item in re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", names).split(","):
                    if item.strip():
                        directions[item.strip()] = direction
            for direction, item in re.findall(
                    r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header or ""):
                directions[item] = direction
            pins[name] = directions
    return pins


class NetlistModule:
    """One module of a structural netlist: its ports, vector widths, instances and assignments."""

    def __init__(self, name, text):
        self.name = name
        self.text = text
        header_end = text.index(";") + 1
        self.ports = {}
        self.widths = {}
        for kind, msb, lsb, names in DECLARATION.findall(text[header_end:]):
            for item in names.split(","):
                item = item.strip()
                if msb:
                    self.widths[item] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports[item] = kind
        self.assignments = [(self.bits(target), self.bits(source))
                            for target, source in ASSIGNMENT.findall(text[header_end:])]
        self.instances = []
        for match in INSTANCE.finditer(text, header_end):
            if match.group(1) in KEYWORDS:
                continue
            connections = {pin: self.bits(expression) for pin, expression in CONNECTION.findall(match.group(3))}
            self.instances.append((match.group(1), match.group(2), connections, match.span()))

    def bits(self, expression):
        """Nets of one connection, most significant first, with a whole vector split into its bits."""
        if re.search(r"\[\d+:\d+\]", expression):
            raise ValueError(f"module {self.name}: part select in '{expression}' is not understood")
        nets = []
        for net in NET.findall(expression):
            nets += self.port_bits(net)
        return nets

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def scan_cone(netlist_files, top, model_files, flops, outputs):
    """Netlist text with only the cells that can reach the given flops or top outputs. flops holds (scope, name)
    pairs, scope being None or an instance of the top. Returns (text, cells kept, cells).

    Each flop is followed through its clock, scan enable and scan input, and each clock gate through its
    clock and test enable. A scan flop's D and a clock gate's ENA are cut, and logic that then drives nothing
    is dropped. The cut inputs float, so if shift mode ever selected one, the flop or the clock would go X and
    the chain would fail."""
    modules = {}
    for path in netlist_files:
        for match in re.finditer(r"(?ms)^module\s+(\w+).*?^endmodule", Path(path).read_text()):
            modules[match.group(1)] = NetlistModule(match.group(1), match.group(0))
    if top not in modules:
        raise ValueError(f"module {top} is in none of {', '.join(map(str, netlist_files))}")
    cells = model_pins(model_files)

    def needed_pins(kind):
        pins = cells[kind]
        inputs = [pin for pin, direction in pins.items() if direction != "output"]
        if {"SI", "SE", "D"} <= set(inputs):
            inputs.remove("D")
        if {"ENA", "SE", "GCLK"} <= set(pins):
            inputs.remove("ENA")
        return inputs

    # module roots, unescaped names
    roots = {name: set() for name in modules}
    kinds = {instance.lstrip("\\"): kind for kind, instance, _, _ in modules[top].instances}
    for scope, flop in flops:
        module = top
        if scope:
            module = kinds.get(scope)
            if module not in modules:
                raise ValueError(f"{scope} is no instance of a module in the netlists")
            roots[top].add(scope)
        roots[module].add(flop.replace("\\", ""))
    wanted = {name: set() for name in modules}
    wanted[top].update(outputs)

    def walk(name, inputs_of):
        """Kept instances of a module and its input bits that they read. Adds to wanted of the modules below
        and reports whether it did."""
        module = modules[name]
        drivers = {}
        for index, (kind, instance, connections, _) in enumerate(module.instances):
            if kind in modules:
                for pin, nets in connections.items():
                    if modules[kind].ports.get(pin) == "output":
                        drivers.update((net, (index, bit)) for bit, net in zip(modules[kind].port_bits(pin), nets))
            elif kind in cells:
                for pin, nets in connections.items():
                    if cells[kind].get(pin) == "output":
                        drivers.update((net, (index, None)) for net in nets)
            else:
                raise ValueError(f"module {name}: no model of {kind} (instance {instance})")
        sources = {}
        for targets, operands in module.assignments:
            sources.update(zip(targets, operands))

        kept = set()
        pending = list(wanted[name])
        read = set()
        grown = False

        def keep(index):
            kind, _, connections, _ = module.instances[index]
            kept.add(index)
            if kind in modules:
                for pin, nets in connections.items():
                    pending.extend(net for bit, net in zip(modules[kind].port_bits(pin), nets) if bit in inputs_of[kind])
            else:
                for pin in needed_pins(kind):
                    pending.extend(connections.get(pin, []))

        found = set()
        for index, (_, instance, _, _) in enumerate(module.instances):
            if instance.lstrip("\\") in roots[name]:
                found.add(instance.lstrip("\\"))
                keep(index)
        if found != roots[name]:
            missing = sorted(roots[name] - found)
            raise ValueError(f"module {name} has no instance {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                read.add(net)
            if net in sources:
                pending.append(sources[net])
            if net not in drivers:
                continue
            index, bit = drivers[net]
            kind = module.instances[index][0]
            if bit is not None and bit not in wanted[kind]:
                wanted[kind].add(bit)
                grown = True
            if index not in kept:
                keep(index)
        return kept, read, grown

    # bottom-up walk, repeated as needed
    order = []

    def visit(name):
        for kind, _, _, _ in modules[name].instances:
            if kind in modules and kind not in order:
                visit(kind)
        if name not in order:
            order.append(name)

    visit(top)
    for _ in range(len(order) + 2):
        results = {}
        inputs_of = {}
        grown = False
        for name in order:
            results[name] = walk(name, inputs_of)
            inputs_of[name] = results[name][1]
            grown |= results[name][2]
        if not grown:
            break
    else:
        raise ValueError("the scan cone did not settle")

    pieces = []
    counts = {}
    for name in order:
        module = modules[name]
        kept = results[name][0]
        text = []
        position = 0
        counts[name] = [0, 0]
        for index, (kind, _, _, (start, end)) in enumerate(module.instances):
            if index not in kept:
                text.append(module.text[position:start])
                position = end
            copies = counts[kind] if kind in modules else [1, 1]
            counts[name][0] += copies[0] if index in kept else 0
            counts[name][1] += copies[1]
        text.append(module.text[position:])
        pieces.append("".join(text))
    return "\n".join(pieces) + "\n", counts[top][0], counts[top][1]

"""Ports of a gate-level netlist, and Icarus runs of a testbench around it."""
import re
import subprocess
from pathlib import Path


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

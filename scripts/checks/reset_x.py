#!/usr/bin/env python3
"""Four-state run of a netlist through its documented reset: no control output may be unknown afterwards."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_bench import instance_text, read_ports, run_icarus

CORE_PERIOD_NS = 0.8888
LINK_PERIOD_NS = 1.0
# both resets, 16 cycles of every clock (the specification, section Minimum lengths)
RESET_CYCLES = 16
CHECKED_CORE_CYCLES = 400
CONTROL = re.compile(r".*(valid|ready|ack|sop|last)$|stat_\w+")
# outside ready inputs held high
HIGH_INPUTS = re.compile(r"s_axi_(b|r)ready|rsp_ready")


def link_phase_ns(name):
    """Each link clock gets its own phase, since they are asynchronous to the core clock and to each other."""
    number = re.search(r"(\d+)$", name)
    return 0.13 + 0.09 * int(number.group(1)) if number else 0.31


def write_bench(module, ports):
    clocks = [name for direction, name, _ in ports if direction == "input" and re.fullmatch(r"clk_\w+", name)]
    resets = [name for direction, name, _ in ports if direction == "input" and re.fullmatch(r"rst_\w+_n", name)]
    if "clk_core" not in clocks or not resets:
        raise ValueError(f"{module} has clocks {clocks} and resets {resets}")
    watched = [(name, width) for direction, name, width in ports if direction == "output" and CONTROL.fullmatch(name)]
    if not watched:
        raise ValueError(f"{module} has no control output")

    def connect(direction, name, width):
        if direction == "output":
            return f"out_{name}"
        if name in clocks:
            return name
        if name in resets:
            return "reset_n"
        if HIGH_INPUTS.fullmatch(name):
            return f"{{{width}{{1'b1}}}}"
        return f"{width}'d0"

    declarations = [f"  reg {name} = 1'b0;" for name in clocks]
    declarations += [f"  wire [{width - 1}:0] out_{name};" for direction, name, width in ports if direction == "output"]
    generators = []
    for name in clocks:
        if name == "clk_core":
            generators.append(f"  always #{CORE_PERIOD_NS / 2} {name} = !{name};")
        else:
            generators.append(f"  initial begin\n    #{link_phase_ns(name):.2f};\n"
                              f"    forever #{LINK_PERIOD_NS / 2} {name} = !{name};\n  end")

    # sample mid low phase of the launching clock
    checks = []
    for index, (name, width) in enumerate(watched):
        link = re.match(r"lnk(\d*)_", name)
        clock = f"clk_lnk{link.group(1)}" if link else "clk_core"
        if clock not in clocks:
            raise ValueError(f"output {name} has no clock {clock} among {clocks}")
        checks.append(f"""  always @(negedge {clock}) if (checking && ^out_{name} === 1'bx) begin
    if (unknown[{index}] == 0)
      $display("UNKNOWN {name} = %b at %0.3f ns", out_{name}, $realtime);
    unknown[{index}] = unknown[{index}] + 1;
  end""")
    count = len(watched)
    reset_ns = RESET_CYCLES * max(CORE_PERIOD_NS, LINK_PERIOD_NS) + LINK_PERIOD_NS
    reports = "\n".join(f'      $display("OUTPUT {name} unknown %0d", unknown[{index}]);'
                        for index, (name, _) in enumerate(watched))
    return f"""`timescale 1ns/1ps
module reset_x_tb;
{chr(10).join(declarations)}
  reg reset_n = 1'b0;
  reg checking = 1'b0;
  integer unknown [0:{count - 1}];
  integer index;

{chr(10).join(generators)}

{instance_text(module, ports, connect)}

{chr(10).join(checks)}

  initial begin
    for (index = 0; index < {count}; index = index + 1)
      unknown[index] = 0;
    #{reset_ns:.4f};
    reset_n = 1'b1;
    checking = 1'b1;
    #{CHECKED_CORE_CYCLES * CORE_PERIOD_NS:.4f};
    checking = 1'b0;
{reports}
    $display("RESET RELEASED AT {reset_ns:.4f} ns, CHECKED {CHECKED_CORE_CYCLES} CORE CYCLES");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for path in args.netlist + args.models:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} is missing")
        ports = read_ports(args.netlist, args.level)
        bench = write_bench(args.level, ports)
        output = run_icarus(args.work, bench, args.models + args.netlist, "reset_x_tb", args.timeout)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL reset x {args.level}: can't run: {error}")
        sys.exit(1)

    watched = re.findall(r"(?m)^OUTPUT (\S+) unknown (\d+)$", output)
    first = dict(re.findall(r"(?m)^UNKNOWN (\S+) = (.*)$", output))
    finished = re.search(r"(?m)^RESET RELEASED AT ([\d.]+) ns", output)
    failed = not watched or not finished
    for name, count in watched:
        count = int(count)
        failed |= count > 0
        detail = f", first {first[name]}" if name in first else ""
        print(f"{'FAIL' if count else 'PASS'} reset x {name}: unknown in {count} samples after reset{detail}")
    if failed and (not watched or not finished):
        print(f"FAIL reset x {args.level}: the simulation did not finish, see {args.work}")
    sys.exit(1 if failed else 0)


main()

#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist and checks what leaves each scan output."""
import argparse
import json
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_bench import instance_text, read_ports, run_icarus, scan_cone

# cycles after the first bit
CHECKED_BITS = 96
# We check each flop by the change between two reads in the last cycles, which must be the pattern step at its
# place in the recorded order, because the change does not depend on the inversions ahead of the flop.
ORDER_READS = 9
SHIFT_PERIOD_NS = 10.0


def top_chains(top_record, port_record):
    """Chains of rmg_top: its own from its record, and each port's behind scan_in[4+6p+k]."""
    chains = [dict(chain) for chain in top_record["chains"]]
    recorded = {chain["scan_in"] for chain in chains}
    port_order = ["core0", "core1", "lnk0", "lnk1", "lnk2", "lnk3"]
    by_name = {chain["chain"]: chain for chain in port_record["chains"]}
    if sorted(by_name) != sorted(port_order):
        raise ValueError(f"the port's record holds chains {sorted(by_name)}")
    for port in range(8):
        for index, name in enumerate(port_order):
            bit = 4 + 6 * port + index
            if f"scan_in[{bit}]" in recorded:
                continue
            chain = dict(by_name[name])
            chain.update(chain=f"p{port}_{name}", scope=f"u_port{port}", scan_in=f"scan_in[{bit}]",
                         scan_out=f"scan_out[{bit}]", clock=chain["clock"].replace("clk_lnk", f"clk_lnk{port}"))
            chains.append(chain)
    return chains


def flop_path(chain, name):
    """Hierarchical reference to a recorded flop's output, as an escaped name inside its scope."""
    scope = "".join(f"{part}." for part in ["dut", chain.get("scope")] if part)
    plain = name.replace("\\", "")
    return f"{scope}\\{plain} .QN"


def bit_of(name):
    """'scan_in[3]' gives ('scan_in', 3), 'scan_in' gives ('scan_in', None)."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name.replace("\\", ""))
    if not match:
        raise ValueError(f"port name {name} is not understood")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def write_bench(module, ports, chains, stimulus_file, expected_file, cycles):
    flops = sum(len(chain["flops"]) for chain in chains)
    order_lines = []
    flop = 0
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            order_lines.append(f"        check_flop({flop}, {index}, {position}, {flop_path(chain, name)});")
            flop += 1
    widths = {name: width for _, name, width in ports}
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            base, bit = bit_of(chain[key])
            if base not in widths or (bit is not None and bit >= widths[base]):
                raise ValueError(f"chain {chain['chain']}: {chain[key]} is no port of {module}")

    count = len(chains)
    drive = {}
    for index, chain in enumerate(chains):
        base, bit = bit_of(chain["scan_in"])
        drive[(base, bit)] = f"stimulus[{index}]"

    def connect(direction, name, width):
        if direction == "output":
            return f"out_{name}"
        if re.fullmatch(r"clk_\w+", name):
            return "shift_clock"
        if name in ("scan_en", "test_mode"):
            return "1'b1"
        if width == 1:
            return drive.get((name, None), drive.get((name, 0), "1'b0"))
        return "{" + ", ".join(drive.get((name, bit), "1'b0") for bit in reversed(range(width))) + "}"

    outputs = "\n".join(f"  wire [{width - 1}:0] out_{name};" for direction, name, width in ports
                        if direction == "output")
    observed = []
    for chain in chains:
        base, bit = bit_of(chain["scan_out"])
        observed.append(f"out_{base}[{bit or 0}]")
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg shift_clock = 1'b0;
  reg [{count - 1}:0] stimulus = {count}'d0;
  reg [{count - 1}:0] stimulus_memory [0:{cycles - 1}];
  reg [{count - 1}:0] expected_memory [0:{cycles - 1}];
  reg [{count - 1}:0] expected;
  wire [{count - 1}:0] observed;
  integer cycle;
  integer chain;
  integer checked [0:{count - 1}];
  integer wrong [0:{count - 1}];
  integer order_wrong [0:{count - 1}];
  integer order_first [0:{count - 1}];
  reg [{flops - 1}:0] previous;
  reg change;
{outputs}

  assign observed = {{{", ".join(reversed(observed))}}};

{instance_text(module, ports, connect)}

  task check_flop(input integer flop, input integer chain, input integer position, input value);
    begin
      if (cycle > {cycles - ORDER_READS}) begin
        change = stimulus_memory[cycle - 1 - position][chain] ^ stimulus_memory[cycle - 2 - position][chain];
        if ((value ^ previous[flop]) !== change) begin
          if (order_wrong[chain] == 0)
            order_first[chain] = position;
          order_wrong[chain] = order_wrong[chain] + 1;
        end
      end
      previous[flop] = value;
    end
  endtask

  initial begin
    $readmemb("{stimulus_file}", stimulus_memory);
    $readmemb("{expected_file}", expected_memory);
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      order_wrong[chain] = 0;
      order_first[chain] = -1;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      stimulus = stimulus_memory[cycle];
      #{half / 2};
      if (cycle >= {cycles - ORDER_READS}) begin
{chr(10).join(order_lines)}
      end
      expected = expected_memory[cycle];
      for (chain = 0; chain < {count}; chain = chain + 1) begin
        if (expected[chain] !== 1'bx) begin
          checked[chain] = checked[chain] + 1;
          if (observed[chain] !== expected[chain]) begin
            if (wrong[chain] == 0)
              $display("MISMATCH %0d cycle %0d observed %b expected %b", chain, cycle, observed[chain], expected[chain]);
            wrong[chain] = wrong[chain] + 1;
          end
        end
      end
      #{half / 2} shift_clock = 1'b1;
      #{half} shift_clock = 1'b0;
    end
    for (chain = 0; chain < {count}; chain = chain + 1)
      $display("CHAIN %0d checked %0d wrong %0d order_wrong %0d first %0d", chain, checked[chain], wrong[chain],
               order_wrong[chain], order_first[chain]);
    $finish;
  end
endmodule
"""


def chain_groups(chains, runs):
    """Chains split into runs that share no flop: the level's own chains, and the ports' chains by whole
    instances in the remaining runs. Port chains are shorter, so their runs take fewer cycles."""
    own = [index for index, chain in enumerate(chains) if not chain.get("scope")]
    scopes = sorted({chain["scope"] for chain in chains if chain.get("scope")},
                    key=lambda scope: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", scope)])
    groups = [own] if own else []
    parts = min(len(scopes), max(1, runs - len(groups)))
    for part in range(parts):
        members = scopes[len(scopes) * part // parts:len(scopes) * (part + 1) // parts]
        groups.append([index for index, chain in enumerate(chains) if chain.get("scope") in members])
    return groups


def prepare(args, ports, chains, patterns, work):
    """Writes the bench that shifts the patterns through the chains, and their scan cone; returns the sources."""
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    stimulus_rows = []
    expected_rows = []
    for cycle in range(cycles):
        stimulus_rows.append("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))))
        row = []
        for index in reversed(range(len(chains))):
            chain = chains[index]
            source = cycle - chain["length"]
            if 0 <= source < CHECKED_BITS:
                row.append(str(patterns[index][source] ^ int(chain["inverting"])))
            else:
                row.append("x")
        expected_rows.append("".join(row))
    work.mkdir(parents=True, exist_ok=True)
    (work / "stimulus.mem").write_text("\n".join(stimulus_rows) + "\n")
    (work / "expected.mem").write_text("\n".join(expected_rows) + "\n")

    # scan cones only
    # Functional logic toggles with every shifted bit but can't reach a scan path.
    flops = [(chain.get("scope"), name) for chain in chains for name in chain["flops"]]
    outputs = [chain["scan_out"].replace("\\", "") for chain in chains]
    cone, kept, cells = scan_cone(args.netlist, args.level, args.models, flops, outputs)
    (work / "scan_cone.v").write_text(cone)
    print(f"scan shift {args.level}: {len(chains)} chains ({chains[0]['chain']} to {chains[-1]['chain']}) "
          f"in {cycles} cycles on {kept} of {cells} cells")

    bench = write_bench(args.level, ports, chains, (work / "stimulus.mem").resolve(),
                        (work / "expected.mem").resolve(), cycles)
    return bench, [work / "scan_cone.v"] + args.models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rmg_port", "rmg_top"])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--port-chains", help="the port's record, for rmg_top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="simulations run at once")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for path in args.netlist + args.models + [args.chains]:
            if not Path(path).is_file():
                raise FileNotFoundError(f"{path} is missing")
        record = json.loads(Path(args.chains).read_text())
        if args.level == "rmg_top":
            if not args.port_chains:
                raise ValueError("rmg_top needs the port's chain record")
            chains = top_chains(record, json.loads(Path(args.port_chains).read_text()))
        else:
            chains = record["chains"]
        if not chains:
            raise ValueError(f"{args.chains} holds no chain")
        ports = read_ports(args.netlist, args.level)
        cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL scan shift {args.level}: can't run: {error}")
        sys.exit(1)

    # one random pattern per chain, to expose a chain fed from another's input
    generator = random.Random(20231)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

    groups = chain_groups(chains, args.jobs)
    work = Path(args.work)
    results = {}
    first = {}

    def report(members, output):
        for index, checked, wrong, order_wrong, order_first in re.findall(
                r"(?m)^CHAIN (\d+) checked (\d+) wrong (\d+) order_wrong (\d+) first (-?\d+)$", output):
            results[members[int(index)]] = (int(checked), int(wrong), int(order_wrong), int(order_first))
        for index, line in re.findall(r"(?m)^MISMATCH (\d+) (.*)$", output):
            first[members[int(index)]] = line

    def cannot_run(members, error):
        print(f"FAIL scan shift {args.level}: can't run {chains[members[0]]['chain']} to "
              f"{chains[members[-1]]['chain']}: {error}")

    runs = []
    for number, members in enumerate(groups):
        try:
            bench, sources = prepare(args, ports, [chains[index] for index in members],
                                     [patterns[index] for index in members], work / f"run{number}")
        except (OSError, ValueError, KeyError) as error:
            cannot_run(members, error)
            continue
        runs.append((members, work / f"run{number}", bench, sources))
    sys.stdout.flush()

    # parallel Icarus runs
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(members, pool.submit(run_icarus, run_work, bench, sources, "scan_shift_tb", args.timeout))
                   for members, run_work, bench, sources in runs]
        for members, future in futures:
            try:
                report(members, future.result())
            except (OSError, RuntimeError) as error:
                cannot_run(members, error)

    failed = len(results) != len(chains)
    passed_count = 0
    for index, chain in enumerate(chains):
        checked, wrong, order_wrong, order_first = results.get(index, (0, -1, -1, -1))
        passed = checked == CHECKED_BITS and wrong == 0 and order_wrong == 0 and len(chain["flops"]) == chain["length"]
        failed |= not passed
        passed_count += passed
        polarity = "inverted" if chain["inverting"] else "upright"
        detail = f", first at {first[index]}" if index in first else ""
        if order_wrong:
            detail += f", {order_wrong} flop reads off the recorded order from position {order_first}"
        elif len(chain["flops"]) != chain["length"]:
            detail += f", but the record names {len(chain['flops'])} flops"
        else:
            detail += ", every flop in its recorded place"
        print(f"{'PASS' if passed else 'FAIL'} scan shift {chain['chain']} ({chain['scan_in']} to {chain['scan_out']}, "
              f"{chain['clock']}): {chain['length']} flops, {polarity}, {checked - max(wrong, 0)} of {CHECKED_BITS} "
              f"bits right{detail}")
    if len(results) != len(chains):
        print(f"FAIL scan shift {args.level}: the simulation reported {len(results)} of {len(chains)} chains")
    print(f"{'FAIL' if failed else 'PASS'} scan shift {args.level}: {passed_count} of {len(chains)} chains pass")
    sys.exit(1 if failed else 0)


main()

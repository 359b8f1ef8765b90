#!/usr/bin/env python3
"""Holds the routed partition to its scan chains, hold-buffer share, SLVT share and clock-tree targets."""
import argparse
import json
import re
import sys
from pathlib import Path

# specification targets
HOLD_AREA_MAX_PCT = 10.0
SLVT_CELLS_MAX_PCT = 32.0
CLOCK_TARGETS = {
    "clk_lnk": {"insertion": 350.0, "skew": 80.0},
    "clk_core": {"insertion": 250.0, "skew": 100.0},
}
# Sign-off reads clock-pin slew at the typical corner; the slow corner bounds it.
CLOCK_PIN_SLEW_MAX = 60.0


def scan_loads(net, scan_out):
    """SI pins and the chain's output port behind a net, across buffers and inverters (hold buffers and the
    port buffers), each with the number of inverters on the way."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, inverted = frontier.pop()
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out:
                found.append(("port", bterm.getName(), inverted))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm.getInst(), inverted))
            elif re.match(r"(BUF|INV)x", master):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    frontier.append((output, inverted + master.startswith("INV")))
    return found


def trace_chains(block, chains):
    """Follows each chain from its scan input port through the layout's netlist and returns the flops found
    and the inversions on the way."""
    traced = []
    for chain in chains:
        net = block.findBTerm(chain["scan_in"]).getNet()
        flops = []
        inversions = 0
        ended = None
        while len(flops) <= chain["length"]:
            found = scan_loads(net, chain["scan_out"])
            if len(found) != 1:
                ended = f"{len(found)} scan loads after {flops[-1] if flops else chain['scan_in']}"
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                ended = target
                break
            flops.append(target.getName())
            inversions += 1
            net = target.findITerm("QN").getNet()
        traced.append({"chain": chain["chain"], "flops": flops, "inversions": inversions, "end": ended})
    return traced


def judge_chains(chains, traced, clocks, first_stages):
    faults = []
    for chain, seen in zip(chains, traced):
        name = chain["chain"]
        if seen["end"] != chain["scan_out"]:
            faults.append(f"chain {name} ends at {seen['end']}, not {chain['scan_out']}")
        if seen["flops"] != chain["flops"]:
            faults.append(f"chain {name} holds {len(seen['flops'])} flops in the layout against "
                          f"{len(chain['flops'])} in its record, or in another order")
        if (seen["inversions"] % 2 == 1) != chain["inverting"]:
            faults.append(f"chain {name} is recorded as {'inverting' if chain['inverting'] else 'not inverting'}, "
                          f"but {seen['inversions']} inversions were traced")
        domains = {clocks.get(flop) for flop in seen["flops"]}
        if domains != {chain["clock"]}:
            faults.append(f"chain {name} runs through clocks {sorted(str(d) for d in domains)}")
        if seen["flops"] and seen["flops"][-1] in first_stages:
            faults.append(f"chain {name} ends on synchronizer stage {seen['flops'][-1]}")
    covered = sum(len(seen["flops"]) for seen in traced)
    if covered != len(clocks):
        faults.append(f"{covered} of {len(clocks)} scan flops are on a chain")
    return faults


def judge_cells(cells):
    faults = []
    hold_pct = 100.0 * cells["hold_area"] / cells["area"]
    slvt_pct = 100.0 * cells["slvt"] / cells["cells"]
    if hold_pct >= HOLD_AREA_MAX_PCT:
        faults.append(f"hold buffers are {hold_pct:.2f}% of standard-cell area")
    if slvt_pct >= SLVT_CELLS_MAX_PCT:
        faults.append(f"SLVT cells are {slvt_pct:.2f}% of cells")
    return faults, {"hold_area_pct": round(hold_pct, 2), "slvt_cells_pct": round(slvt_pct, 2)}


def judge_clocks(lines):
    faults = []
    seen = set()
    for line in lines:
        match = re.match(r"ss (\w+): \d+ sinks, insertion [\d.]+ to ([\d.]+) ps, mean [\d.]+, skew ([\d.]+)", line)
        if match and match.group(1) in CLOCK_TARGETS:
            clock, insertion, skew = match.group(1), float(match.group(2)), float(match.group(3))
            seen.add(clock)
            target = CLOCK_TARGETS[clock]
            if insertion > target["insertion"]:
                faults.append(f"{clock} insertion {insertion} ps is over {target['insertion']} ps at SS")
            if skew > target["skew"]:
                faults.append(f"{clock} skew {skew} ps is over {target['skew']} ps at SS")
        match = re.match(r"(\w+): clock-pin slew up to ([\d.]+) ps", line)
        if match and float(match.group(2)) > CLOCK_PIN_SLEW_MAX:
            faults.append(f"{match.group(1)} clock-pin slew {match.group(2)} ps is over {CLOCK_PIN_SLEW_MAX} ps")
    for clock in CLOCK_TARGETS:
        if clock not in seen:
            faults.append(f"no slow-corner figures for {clock}")
    return faults


def judge(case):
    faults = judge_chains(case["chains"], case["traced"], case["clocks"], set(case["first_stages"]))
    cell_faults, figures = judge_cells(case["cells"])
    return faults + cell_faults + judge_clocks(case["clock_report"]), figures


def selftest(folder):
    cases = sorted(Path(folder).glob("*.json"))
    if not cases:
        sys.exit(f"selftest: no cases in {folder}")
    failed = 0
    for path in cases:
        case = json.loads(path.read_text())
        faults, _ = judge(case)
        expected = case["expect"]
        outcome = "pass" if not faults else "fail"
        if outcome != expected:
            failed += 1
            print(f"selftest {path.name}: expected {expected}, got {outcome}: {faults}")
        else:
            print(f"selftest {path.name}: {outcome} as expected" + (f" ({faults[0]})" if faults else ""))
    if failed:
        sys.exit(f"selftest: {failed} cases wrong")


def facts_of_layout(odb_path, chains_path, clock_report):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    chains = json.loads(Path(chains_path).read_text())["chains"]

    clocks = {}
    for chain in chains:
        for flop in chain["flops"]:
            clocks[flop] = chain["clock"]
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in clocks:
            clocks[inst.getName()] = None
    first_stages = [name for name in clocks if re.search(r"\.stage1_reg$", name)]

    cells = {"cells": 0, "area": 0.0, "hold_area": 0.0, "slvt": 0}
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or master.getName().startswith("DECAP"):
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        cells["cells"] += 1
        cells["area"] += size
        cells["slvt"] += master.getName().endswith("_SL")
        if inst.getName().startswith("hold"):
            cells["hold_area"] += size

    return {
        "chains": chains,
        "traced": trace_chains(block, chains),
        "clocks": clocks,
        "first_stages": first_stages,
        "cells": cells,
        "clock_report": Path(clock_report).read_text().splitlines(),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest")
    parser.add_argument("--odb")
    parser.add_argument("--chains")
    parser.add_argument("--clocks")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.selftest:
        selftest(args.selftest)
        return
    case = facts_of_layout(args.odb, args.chains, args.clocks)
    faults, figures = judge(case)
    lines = [f"chain {seen['chain']}: {len(seen['flops'])} flops, {seen['inversions']} inversions, ends at {seen['end']}"
             for seen in case["traced"]]
    lines += [f"{name} {value}" for name, value in figures.items()]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("BACKEND CHECKS " + ("FAIL" if faults else "PASS"))
    print("\n".join(lines))
    Path(args.report).write_text("\n".join(lines) + "\n")
    if faults:
        sys.exit(1)


main()

#!/usr/bin/env python3
"""A Liberty view's arcs at a few pins against the sign-off run of the same database.

Exits 1 where an arc does not match, and 2 where the comparison can't run.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

# tolerance, 0.5 ps and 1%
TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01
KIND_OF_TYPE = {"rising_edge": "delay", "setup_rising": "setup", "hold_rising": "hold"}


def liberty_arcs(path):
    """Arcs by (pin, kind, edge, clock): a scalar, or a table of (load, delay) pairs; and each pin's capacitance."""
    text = Path(path).read_text()
    arcs = {}
    capacitances = {}
    for pin_match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[pin_match.end():block_end(text, pin_match.end())]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.]+)", body, re.MULTILINE)
        if capacitance:
            capacitances[pin_match.group(1)] = float(capacitance.group(1))
        for timing_match in re.finditer(r"\btiming\(\)\s*\{", body):
            timing = body[timing_match.end():block_end(body, timing_match.end())]
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if clock is None or kind is None or kind.group(1) not in KIND_OF_TYPE:
                continue
            clock = clock.group(1)
            kind = KIND_OF_TYPE[kind.group(1)]
            for group, edge in (("cell_rise", "rise"), ("cell_fall", "fall"),
                                ("rise_constraint", "rise"), ("fall_constraint", "fall")):
                table = re.search(group + r"\([^)]*\)\s*\{([^}]*)\}", timing)
                if not table:
                    continue
                values = [float(value) for value in re.search(r'values\("([^"]+)"\)', table.group(1)).group(1).split(",")]
                index = re.search(r'index_1\("([^"]+)"\)', table.group(1))
                if index:
                    loads = [float(value) for value in index.group(1).split(",")]
                    arcs[(pin_match.group(1), kind, edge, clock)] = list(zip(loads, values))
                else:
                    arcs[(pin_match.group(1), kind, edge, clock)] = values[0]
    return arcs, capacitances


def block_end(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def at_load(table, load):
    """The table's delay at a load, interpolated as the timer does between its two nearest points."""
    if not isinstance(table, list):
        return table
    for (low_load, low), (high_load, high) in zip(table, table[1:]):
        if load <= high_load or (high_load, high) == table[-1]:
            return low + (high - low) * (load - low_load) / (high_load - low_load)
    raise ValueError("empty table")


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def signoff_slacks(path):
    """Sign-off's worst slack and its startpoint by (endpoint, check), setup or hold."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = fields[2].replace("output ", "")
            if check not in ("setup", "hold"):
                continue
            slack = float(fields[4]) * 1000
            key = (fields[5], check)
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[6])
    return slacks


def close(first, second):
    return abs(first - second) <= min(TOLERANCE_PS, TOLERANCE_SHARE * abs(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's sta.tsv of the same mode and corner")
    parser.add_argument("--with-drivers", required=True, help="arc_figures.tcl's table with the SDC's driving cells")
    parser.add_argument("--without-drivers", required=True, help="the same without them")
    parser.add_argument("--load", type=float, required=True, help="the SDC's output load in fF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    name = Path(args.liberty).name
    try:
        arcs, capacitances = liberty_arcs(args.liberty)
        slacks = signoff_slacks(args.signoff)
        driven = {(row["step"], row["pin"], row["kind"], row["edge"]): row for row in read_rows(args.with_drivers)}
        bare = {(row["step"], row["pin"], row["kind"], row["edge"]): row for row in read_rows(args.without_drivers)}
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL views {name}: can't run: {error}")
        sys.exit(2)
    if not driven or not arcs or not slacks:
        print(f"FAIL views {name}: can't run: an input holds no arc, figure or slack")
        sys.exit(2)

    # Each figure goes from sign-off's, which this session must equal, through the derates and driving cells that
    # the view leaves out, to the view's own. Only the last step is held to the tolerance.
    columns = ["pin", "kind", "edge", "clock", "signoff_slack_ps", "session_slack_ps", "signoff_figure_ps",
               "without_derates_ps", "without_drivers_ps", "view_ps", "view_error_ps", "verdict"]
    lines = []
    failures = []
    compared = set()
    for (step, pin, kind, edge), row in sorted(driven.items()):
        if step != "derated":
            continue
        # The session's worst path at the pin must equal sign-off's where that starts at the same pin, and be no
        # better where it starts elsewhere.
        worst_row = min((other for key, other in driven.items()
                         if key[0] == "derated" and key[1:3] == (pin, kind) and other["slack_ps"] != "-"),
                        key=lambda other: float(other["slack_ps"]), default=None)
        verdict = None
        signoff = None
        if worst_row is None:
            worst = None
            verdict = "no path"
        else:
            worst = float(worst_row["slack_ps"])
            found = slacks.get((worst_row["endpoint"], "hold" if kind == "hold" else "setup"))
            if found is None:
                verdict = "not in sign-off's table"
            else:
                signoff, start = found
                same_start = kind == "delay" or start == pin
                if (same_start and not close(worst, signoff)) or (not same_start and signoff > worst + TOLERANCE_PS):
                    verdict = "session differs from sign-off"
        plain = driven.get(("underated", pin, kind, edge))
        model = bare.get(("underated", pin, kind, edge))
        view = arcs.get((pin, kind, edge, row["clock"]))
        if row["figure_ps"] == "-" or plain is None or model is None or model["figure_ps"] == "-":
            verdict = verdict or "no path"
            lines.append([pin, kind, edge, row["clock"], "-", "-", "-", "-", "-", "-", "-", verdict])
            failures.append(f"{pin} {kind} {edge}: {verdict}")
            continue
        if view is None:
            verdict = "no arc in the view"
            error = None
        else:
            # The timer reads an output's table at the outside load plus the view's own pin capacitance.
            value = at_load(view, args.load + capacitances.get(pin, 0.0)) if kind == "delay" else view
            error = value - float(model["figure_ps"])
            if verdict is None:
                verdict = "matches" if close(value, float(model["figure_ps"])) else "does not match"
        if verdict != "matches":
            failures.append(f"{pin} {kind} {edge}: {verdict}")
        compared.add(pin)
        lines.append([pin, kind, edge, row["clock"], f"{signoff:.1f}" if signoff is not None else "-",
                      f"{worst:.1f}" if worst is not None else "-",
                      row["figure_ps"], plain["figure_ps"], model["figure_ps"],
                      f"{value:.3f}" if view is not None else "-", f"{error:+.3f}" if error is not None else "-",
                      verdict])

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        writer.writerows(lines)

    if failures:
        print(f"FAIL views {name}: {len(failures)} of {len(lines)} arcs: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS views {name}: {len(lines)} arcs at {len(compared)} pins within {TOLERANCE_PS} ps and "
          f"{TOLERANCE_SHARE:.0%}, whichever is less, of the session that reproduces sign-off's slack")


if __name__ == "__main__":
    main()

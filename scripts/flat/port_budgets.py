#!/usr/bin/env python3
# =============================================================================
# port_budgets.py   Partition port budgets against the four contexts
# =============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

from bus_plan import InputError, check_fresh, fresh, rst_table
from flat_summary import commit, digest

MODES = ("func", "shift")
INSTANCES = [f"u_refine_{index}" for index in range(4)]
DIRECTION = {"input": "in", "output": "out"}
GROUPS = [("wr", "input"), ("job", "input"), ("rst_n", "input"), ("scan_in", "input"),
          ("out", "output"), ("buf", "output"), ("scan_out", "output")]

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*-(min|max)\b.*\[get_ports \{([^}]+)\}\]")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]+)\}\]")
LOAD = re.compile(r"^set_load -pin_load (-?[\d.]+) \[get_ports \{([^}]+)\}\]")
PERIOD = re.compile(r"^create_clock -name clk -period ([\d.]+)")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]")


def group_of(port):
    if port in ("rst_n", "scan_en"):
        return port
    name = port.split("[")[0]
    if name in ("scan_in", "scan_out"):
        return name
    return name.split("_")[0]


def short(master):
    return re.sub(r"_ASAP7_75t(_(R|L|SL))?$", "", master)


# -----------------------------------------------------------------------------
# Budgets as the partition's constraints set them
# -----------------------------------------------------------------------------

def read_budgets(path):
    if not path.exists():
        raise InputError(f"missing {path}")
    budgets = {}
    period = None
    constants = {}
    for line in path.read_text().splitlines():
        if match := PERIOD.match(line):
            period = float(match.group(1))
        elif match := DELAY.match(line):
            direction, value, side, port = match.groups()
            entry = budgets.setdefault(group_of(port), {})
            entry.setdefault(f"{side}_values", set()).add(float(value))
            entry.setdefault("ports", set()).add(port)
            entry["direction"] = direction
        elif match := DRIVER.match(line):
            if match.group(2) != "clk":
                budgets.setdefault(group_of(match.group(2)), {}).setdefault("drivers", set()).add(match.group(1))
        elif match := LOAD.match(line):
            budgets.setdefault(group_of(match.group(2)), {}).setdefault("loads", set()).add(float(match.group(1)))
        elif match := CASE.match(line):
            constants[match.group(2)] = match.group(1)
    if period is None:
        raise InputError(f"{path} has no clk period")

    # A group with uneven budgets is held to the tightest for the top side.
    for group, direction in GROUPS:
        entry = budgets.get(group)
        if not entry or "max_values" not in entry or "min_values" not in entry:
            raise InputError(f"{path} sets no input or output delays on {group}")
        if entry["direction"] != direction:
            raise InputError(f"{path} treats {group} as an {entry['direction']}")
        entry["max"] = min(entry["max_values"])
        entry["min"] = max(entry["min_values"])
        if direction == "input" and len(entry.get("drivers", ())) != 1:
            raise InputError(f"{path} gives {group} no single driving cell")
        if direction == "output" and len(entry.get("loads", ())) != 1:
            raise InputError(f"{path} gives {group} no single load")
    return period, budgets, constants


def value(text):
    return None if text in ("", "-", None) else float(text)


def show(number, digits=1):
    return "-" if number is None else f"{number:.{digits}f}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir", type=Path)
    parser.add_argument("inputs", nargs="+", type=Path)
    arguments = parser.parse_args()
    flat = arguments.flat_dir
    sources = arguments.inputs

    try:
        for mode in MODES:
            check_fresh(flat / "partition" / f"{mode}.sdc", sources + [Path(f"constraints/fme_refine.{mode}.sdc")])
        sdc = {mode: read_budgets(flat / "partition" / f"{mode}.sdc") for mode in MODES}
        reference = {row["pin"]: row for row in fresh(flat / "partition" / "func_pins.tsv", sources)}
        sessions = {}
        for mode in MODES:
            for corner in ("SS", "FF"):
                for row in fresh(flat / f"{mode}_{corner}" / "budgets.tsv", sources):
                    sessions[(mode, corner, row["instance"], row["group"])] = row
        pins = fresh(flat / "func_SS" / "port_pins.tsv", sources)
    except InputError as error:
        print(f"port_budgets: {error} (make flat-timing and make port-budgets write these)", file=sys.stderr)
        return 1

    lines = ["Port budgets of fme_refine in its four contexts", ""]
    lines += [f"commit   {commit()}", f"written  {time.strftime('%Y-%m-%d %H:%M:%S')}"]
    for path in sources:
        lines.append(f"flat     {path} (sha256 {digest(path)})")
    lines.append("")
    misses = []

    # Budget set
    notes = []
    rows = [["Mode", "Group", "Dir", "Ports", "Delay max (ps)", "Delay min (ps)", "Driver", "Load (fF)"]]
    for mode in MODES:
        period, budgets, constants = sdc[mode]
        for group, direction in GROUPS:
            entry = budgets[group]
            rows.append([mode, group, DIRECTION[direction], str(len(entry["ports"])),
                         "/".join(show(number) for number in sorted(entry["max_values"])),
                         "/".join(show(number) for number in sorted(entry["min_values"])),
                         short(next(iter(entry["drivers"]))) if direction == "input" else "-",
                         show(next(iter(entry["loads"])), 2) if direction == "output" else "-"])
        for port, constant in sorted(constants.items()):
            notes.append(f"{mode}: {port} is held at {constant} by case analysis and has no budget")
    lines += ["Budgets of every instance, from the partition's constraints (ps, fF)", ""]
    lines += rst_table(rows) + [""] + notes + [""]

    # Arrival and required time in each context
    for mode in MODES:
        period, budgets, _ = sdc[mode]
        rows = [["Instance", "Group", "Dir", "Limit SS", "Top SS", "Margin", "Limit FF", "Top FF", "Margin"]]
        for instance in INSTANCES:
            for group, direction in GROUPS:
                entry = budgets[group]
                slow = sessions.get((mode, "SS", instance, group))
                fast = sessions.get((mode, "FF", instance, group))
                if slow is None or fast is None:
                    print(f"port_budgets: no {mode} result for {instance} {group}", file=sys.stderr)
                    return 1
                delay = value(slow["top_setup_ps"])
                hold = value(fast["top_hold_margin_ps"])
                if direction == "input":
                    limit_max, top_max = entry["max"], delay
                    margin_max = None if delay is None else limit_max - top_max
                    limit_min, top_min = entry["min"], hold
                    margin_min = None if hold is None else top_min - limit_min
                else:
                    limit_max = period - entry["max"]
                    top_max = None if delay is None else period - delay
                    margin_max = None if top_max is None else top_max - limit_max
                    limit_min = 0.0 - entry["min"]
                    top_min = None if hold is None else 0.0 - hold
                    margin_min = None if top_min is None else limit_min - top_min
                if margin_max is None or margin_min is None:
                    print(f"port_budgets: {mode} {instance} {group} has no timed path", file=sys.stderr)
                    return 1
                for side, margin in (("max at SS", margin_max), ("min at FF", margin_min)):
                    if margin < 0:
                        misses.append(f"{mode} {instance} {group} {side}: {margin:.1f} ps")
                rows.append([instance, group, DIRECTION[direction], show(limit_max), show(top_max),
                             show(margin_max), show(limit_min), show(top_min), show(margin_min)])
        lines += [f"Top arrival (inputs) and required time (outputs) against the budget, {mode}, "
                  f"ps from the mean clock arrival at the instance's registers", ""]
        lines += rst_table(rows) + [""]

    # Driver and load
    _, budgets, _ = sdc["func"]
    rows = [["Instance", "Group", "Dir", "Top cells", "Budget", "Top", "Margin", "Worst pin"]]
    for instance in INSTANCES:
        for group, direction in GROUPS:
            entry = budgets[group]
            worst = None
            cells = {}
            for row in pins:
                if row["instance"] != instance or group_of(row["pin"]) != group:
                    continue
                if row["top_cell"] != "-":
                    cells[short(row["top_cell"])] = cells.get(short(row["top_cell"]), 0) + 1
                ref = reference.get(row["pin"])
                if ref is None:
                    print(f"port_budgets: {row['pin']} is not a port of the partition", file=sys.stderr)
                    return 1
                if direction == "input":
                    budget, top = value(ref["slew_ps"]), value(row["slew_ps"])
                else:
                    budget = next(iter(entry["loads"]))
                    inside = None if ref["load_ff"] == "-" else value(ref["load_ff"]) - budget
                    top = None if inside is None or row["load_ff"] == "-" else value(row["load_ff"]) - inside
                if budget is None or top is None:
                    continue
                if worst is None or budget - top < worst[2]:
                    worst = (budget, top, budget - top, row["pin"])
            if worst is None:
                print(f"port_budgets: {instance} {group} has no pin with a measured drive or load", file=sys.stderr)
                return 1
            unit = "ps" if direction == "input" else "fF"
            if worst[2] < 0:
                misses.append(f"{instance} {group} {'slew' if direction == 'input' else 'load'}: "
                              f"{worst[2]:.2f} {unit}")
            ranked = sorted(cells.items(), key=lambda item: (-item[1], item[0]))
            cell_text = "\n".join(f"{name} {count}" for name, count in ranked) or "-"
            rows.append([instance, group, DIRECTION[direction], cell_text, show(worst[0], 2), show(worst[1], 2),
                         show(worst[2], 2), worst[3]])
    lines += ["Drive of the inputs (slew at the first cell behind the pin, ps, at SS) and load of the outputs "
              "(top side, fF), against the budget's driver and load", ""]
    lines += rst_table(rows) + [""]

    if misses:
        lines += [f"PORT BUDGETS FAIL: {len(misses)} margins below zero"] + [f"  {item}" for item in misses]
    else:
        lines += ["PORT BUDGETS PASS: every instance meets every budget"]
    text = "\n".join(lines) + "\n"
    (flat / "port_budgets.txt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

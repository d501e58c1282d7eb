#!/usr/bin/env python3
# =============================================================================
# insertion.py   Clock insertion arcs and figures of the partition views
# =============================================================================
"""Usage: insertion.py REPORTS VIEWS

Reads the clock arrivals that abstract.tcl measured at each corner
(REPORTS/10_views_clock_CORNER.txt), sets the min_clock_tree_path and
max_clock_tree_path arcs on the clock pin of VIEWS/fme_refine_corner.lib to
the earliest and latest arrival at the port registers, and writes the same
figures, with the mean over the port registers and over all registers, to
VIEWS/fme_refine_insertion.json. It also gives each signal pin the limit that
abstract.tcl derived from the port budgets (REPORTS/10_views_pins_CORNER.txt):
max_transition on inputs and max_capacitance on outputs.
"""

import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
GENERATOR = "flow/refine/insertion.py"
CLOCK_PIN = "clk"


def read_arrivals(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            group, name, value = line.split()
            figures.setdefault(group, {})[name] = float(value)
    return figures


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def arc(kind, rise, fall, indent):
    lines = [
        "timing() {",
        "  timing_sense : positive_unate;",
        f"  timing_type : {kind};",
        "  cell_rise(scalar) {",
        f'    values("{rise:.5f}");',
        "  }",
        "  cell_fall(scalar) {",
        f'    values("{fall:.5f}");',
        "  }",
        "}",
    ]
    return "\n".join(indent + line for line in lines)


def set_arcs(text, ports):
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % CLOCK_PIN, text)
    if not match:
        raise ValueError(f"no pin {CLOCK_PIN}")
    start, end = match.start(), group_end(text, match.start())
    pin = text[start:end]

    # The tool's own clock_tree_path arcs span every register; they go.
    kept = []
    position = 0
    for timing in re.finditer(r"\n[ \t]*timing\s*\(\s*\)\s*\{", pin):
        if timing.start() < position:
            continue
        close = group_end(pin, timing.start())
        if "clock_tree_path" in pin[timing.start():close]:
            kept.append(pin[position:timing.start()])
            position = close
    kept.append(pin[position:])
    pin = "".join(kept)

    indent = re.search(r"\n([ \t]*)direction", pin).group(1)
    arcs = "\n".join([
        arc("min_clock_tree_path", ports["earliest"], ports["earliest_fall"], indent),
        arc("max_clock_tree_path", ports["latest"], ports["latest_fall"], indent),
    ])
    closing = pin.rstrip()[:-1].rstrip()
    pin = closing + "\n" + arcs + "\n" + indent[:-2] + "}"
    return text[:start] + pin + text[end:]


def read_limits(path):
    limits = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}: unreadable line {line.rstrip()!r}")
            limits[fields[0]] = (fields[2], float(fields[3]))
    if not limits:
        raise ValueError(f"{path} gives no pin limit")
    return limits


def set_limits(text, limits):
    for name, (attribute, limit) in limits.items():
        match = re.search(r'(pin\s*\(\s*"?%s"?\s*\)\s*\{\n([ \t]*)direction\s*:\s*\w+\s*;)' % re.escape(name), text)
        if not match:
            raise ValueError(f"no pin {name} in the view")
        if attribute in text[match.end():group_end(text, match.start())]:
            raise ValueError(f"pin {name} already has {attribute}")
        line = f"\n{match.group(2)}{attribute} : {limit:.2f};"
        text = text[:match.end()] + line + text[match.end():]
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reports, views = sys.argv[1:]

    corners = {}
    for corner in CORNERS:
        figures = read_arrivals(os.path.join(reports, f"10_views_clock_{corner}.txt"))
        ports = figures["ports"]
        library = os.path.join(views, f"fme_refine_{corner.lower()}.lib")
        with open(library) as handle:
            text = handle.read()
        text = set_arcs(text, ports)
        text = set_limits(text, read_limits(os.path.join(reports, f"10_views_pins_{corner}.txt")))
        text = re.sub(r'comment\s*:\s*"[^"]*"\s*;',
                      f'comment : "clock_tree_path arcs on {CLOCK_PIN} and pin limits by {GENERATOR}";', text, count=1)
        with open(library, "w") as handle:
            handle.write(text)

        corners[corner] = {
            "min_clock_tree_path": round(ports["earliest"], 3),
            "max_clock_tree_path": round(ports["latest"], 3),
            "port_registers": {key: round(figures["ports"][key], 3) for key in ("count", "earliest", "mean", "latest")},
            "input_registers": {key: round(figures["inputs"][key], 3) for key in ("count", "earliest", "mean", "latest")},
            "output_registers": {key: round(figures["outputs"][key], 3) for key in ("count", "earliest", "mean", "latest")},
            "all_registers": {key: round(figures["all"][key], 3) for key in ("count", "earliest", "mean", "latest")},
        }
        for group in corners[corner].values():
            if isinstance(group, dict):
                group["count"] = int(group["count"])

    record = {
        "generator": GENERATOR,
        "cell": "fme_refine",
        "clock_pin": CLOCK_PIN,
        "unit": "ps",
        "edge": "rise",
        "basis": "nominal arrival of clk at the register clock pins, routed and extracted, no derate",
        "corners": corners,
    }
    with open(os.path.join(views, "fme_refine_insertion.json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

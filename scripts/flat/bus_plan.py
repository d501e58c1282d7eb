#!/usr/bin/env python3
# =============================================================================
# bus_plan.py   Tables of the eight instance buses
# =============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

from flat_summary import commit, digest, read_table

# Hold cells from the flow's repair and from the top's ECO
HOLD_ORIGINS = ("hold", "eco_hold")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FORWARD = [("hub_to_near", "Hub to near"), ("u_station_1", "Near station"), ("near_to_far", "Near to far"),
           ("u_station_2", "Far station"), ("far_to_partition", "Far to partition")]
RETURN = [("partition_to_return", "Partition to return"), ("u_return", "Return station"),
          ("return_to_decision", "Return to decision")]


class InputError(Exception):
    pass


def rst_table(rows, header_rows=1):
    # A cell may hold several lines. Continuation lines leave the first column
    # blank, as a simple RST table wants.
    lines_of = [[str(cell).split("\n") for cell in row] for row in rows]
    widths = [max(len(line) for row in lines_of for line in row[index]) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    output = [rule]
    for number, row in enumerate(lines_of):
        height = max(len(cell) for cell in row)
        for line in range(height):
            cells = [cell[line] if line < len(cell) else "" for cell in row]
            output.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        if number == header_rows - 1:
            output.append(rule)
    output.append(rule)
    return output


# A result older than any of its inputs is refused, not used.
def check_fresh(path, inputs):
    if not path.exists():
        raise InputError(f"missing {path}")
    for source in inputs:
        if not source.exists():
            raise InputError(f"missing input {source}")
        if source.stat().st_mtime > path.stat().st_mtime:
            raise InputError(f"{path} is older than {source}")


def fresh(path, inputs):
    check_fresh(path, inputs)
    return read_table(path)


def number(text, digits=1):
    if text in ("", "-", None):
        return "-"
    return f"{float(text):.{digits}f}"


def counts(text):
    found = {}
    if text and text != "-":
        for item in text.split(", "):
            name, _, count = item.rpartition(" ")
            found[name] = found.get(name, 0) + int(count)
    return found


def cell_family(master):
    return re.sub(r"_(R|L|SL)$", "", master)


# -----------------------------------------------------------------------------
# Columns of one bus
# -----------------------------------------------------------------------------

def station_column(stations, leg, station):
    halves = {row["half"]: row for row in stations if row["leg"] == str(leg) and row["station"] == station}
    if set(halves) != {"control", "data"}:
        raise InputError(f"station u_pixel_hub.g_leg[{leg}].{station} lacks a data or control half")
    data, control = halves["data"], halves["control"]
    edge = data["edge"] if data["edge"] == control["edge"] else f"{data['edge']} (valid {control['edge']})"
    return {
        "edge": edge,
        "flops": f"{data['flops']} + {control['flops']}",
        "data_at": f"{data['x_um']}, {data['y_um']}",
        "data_size": f"{data['width_um']} x {data['height_um']}",
        "control_at": f"{control['x_um']}, {control['y_um']}",
        "control_size": f"{control['width_um']} x {control['height_um']}",
    }


def segment_column(routes, clocks, leg, segment):
    route = next((row for row in routes if row["leg"] == str(leg) and row["segment"] == segment), None)
    if route is None:
        raise InputError(f"no route of leg {leg} {segment}")
    wire = float(route["wire_um"])
    bits = int(route["bits"])
    column = {
        "span": number(route["span_um"]),
        "wire": f"{wire:,.0f}",
        "per_bit": f"{wire / bits:.1f}" if bits else "-",
    }
    routed = sum(float(route[f"{layer}_um"]) for layer in ["M1"] + LAYERS + ["M8", "M9"])
    for layer in LAYERS:
        column[layer] = f"{100.0 * float(route[layer + '_um']) / routed:.0f}" if routed else "-"
    column["over_own"] = number(route["over_own_um"])
    column["over_other"] = number(route["over_other_um"])
    column["foreign"] = route["other_partition_pins"]

    origins = counts(route["repeater_origins"])
    column["repeaters"] = route["repeaters"]
    column["synthesis"] = str(origins.get("synthesis", 0))
    column["repair"] = str(sum(count for name, count in origins.items() if name not in ("synthesis",) + HOLD_ORIGINS))
    column["hold"] = str(sum(origins.get(name, 0) for name in HOLD_ORIGINS))
    families = {}
    for master, count in counts(route["repeater_cells"]).items():
        families[cell_family(master)] = families.get(cell_family(master), 0) + count
    ranked = sorted(families.items(), key=lambda item: (-item[1], item[0]))
    column["cells"] = "\n".join(f"{name} {count}" for name, count in ranked) or "-"

    for corner, check in (("SS", "max"), ("FF", "min")):
        row = next((row for row in clocks[corner] if row["leg"] == str(leg) and row["segment"] == segment
                    and row["check"] == check), None)
        if row is None:
            raise InputError(f"no {check} timing of leg {leg} {segment} at {corner}")
        column[f"slack_{corner}"] = number(row["slack_ps"])
        column[f"endpoints_{corner}"] = row["endpoints"]
        column[f"launch_{corner}"] = number(row["launch_ps"])
        column[f"capture_{corner}"] = number(row["capture_ps"])
        if row["launch_ps"] != "-" and row["capture_ps"] != "-":
            column[f"skew_{corner}"] = f"{float(row['capture_ps']) - float(row['launch_ps']):.1f}"
        else:
            column[f"skew_{corner}"] = "-"
        if row["path_launch_ps"] != "-" and row["path_capture_ps"] != "-":
            column[f"path_skew_{corner}"] = f"{float(row['path_capture_ps']) - float(row['path_launch_ps']):.1f}"
        else:
            column[f"path_skew_{corner}"] = "-"
    return column


STATION_ROWS = [
    ("edge", "Edge holding the beat"),
    ("flops", "Flops, data + valid"),
    ("data_at", "Data flops, centre (um)"),
    ("data_size", "Data flops, extent (um)"),
    ("control_at", "Valid flops, centre (um)"),
    ("control_size", "Valid flops, extent (um)"),
]
SEGMENT_ROWS = [
    ("span", "Span (um)"),
    ("wire", "Routed wire (um)"),
    ("per_bit", "Wire per bit (um)"),
] + [(layer, f"{layer} share (%)") for layer in LAYERS] + [
    ("over_own", "Over own partition (um)"),
    ("over_other", "Over other partitions (um)"),
    ("foreign", "Pins of other partitions"),
    ("repeaters", "Cells on the wire"),
    ("synthesis", "Cells from synthesis"),
    ("repair", "Repeaters from repair"),
    ("hold", "Hold buffers"),
    ("cells", "Cell types"),
    ("slack_SS", "Setup slack, SS (ps)"),
    ("slack_FF", "Hold slack, FF (ps)"),
    ("launch_SS", "Launch clock, SS (ps)"),
    ("capture_SS", "Capture clock, SS (ps)"),
    ("skew_SS", "Skew of the means, SS (ps)"),
    ("path_skew_SS", "Skew, worst setup path (ps)"),
    ("launch_FF", "Launch clock, FF (ps)"),
    ("capture_FF", "Capture clock, FF (ps)"),
    ("skew_FF", "Skew of the means, FF (ps)"),
    ("path_skew_FF", "Skew, worst hold path (ps)"),
]


def bus_columns(layout, leg, stations, routes, clocks):
    columns = []
    for key, _ in layout:
        if key.startswith("u_"):
            columns.append(("station", station_column(stations, leg, key)))
        else:
            columns.append(("segment", segment_column(routes, clocks, leg, key)))
    return columns


def bus_table(layout, columns):
    rows = [["Figure"] + [title for _, title in layout]]
    for kind, labels in (("station", STATION_ROWS), ("segment", SEGMENT_ROWS)):
        for key, label in labels:
            rows.append([label] + [column[key] if column_kind == kind else "" for column_kind, column in columns])
    return rst_table(rows)


# The worst figure of a bus and the segment that has it
def worst(segments, key, layout):
    found = None
    for (name, title), column in zip(layout, segments):
        if column is None or column[key] == "-":
            continue
        if found is None or float(column[key]) < found[0]:
            found = (float(column[key]), title.lower())
    return "-" if found is None else f"{found[0]:.1f} ({found[1]})"


def summary_row(leg, bus, layout, columns, boundary):
    segments = [column if kind == "segment" else None for kind, column in columns]
    present = [column for column in segments if column is not None]
    wire = sum(float(column["wire"].replace(",", "")) for column in present)
    cells = sum(int(column["repeaters"]) for column in present)
    hold = sum(int(column["hold"]) for column in present)
    edge = dict(zip([name for name, _ in layout], segments))[boundary]
    return [f"u_refine_{leg}", bus, f"{wire:,.0f}", str(cells), str(hold), worst(segments, "slack_SS", layout),
            worst(segments, "slack_FF", layout), edge["skew_SS"], edge["skew_FF"]]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir", type=Path)
    parser.add_argument("database", type=Path)
    parser.add_argument("inputs", nargs="+", type=Path)
    arguments = parser.parse_args()
    flat = arguments.flat_dir

    try:
        stations = fresh(flat / "bus_routes_stations.tsv", [arguments.database])
        routes = fresh(flat / "bus_routes_segments.tsv", [arguments.database])
        clocks = {corner: fresh(flat / f"func_{corner}" / "bus_clocks.tsv", arguments.inputs)
                  for corner in ("SS", "FF")}
    except InputError as error:
        print(f"bus_plan: {error} (make bus-routes and make flat-timing write these)", file=sys.stderr)
        return 1

    lines = ["Instance buses of fme_top", ""]
    lines += [f"commit    {commit()}", f"written   {time.strftime('%Y-%m-%d %H:%M:%S')}",
              f"database  {arguments.database} (sha256 {digest(arguments.database)})"]
    for path in arguments.inputs:
        lines.append(f"flat      {path} (sha256 {digest(path)})")
    lines.append("")

    tables = []
    summary = [["Instance", "Bus", "Wire (um)", "Cells", "Hold", "Worst setup, SS", "Worst hold, FF",
                "Skew SS", "Skew FF"]]
    try:
        for leg in range(4):
            for bus, layout, boundary in (("forward", FORWARD, "far_to_partition"),
                                          ("return", RETURN, "partition_to_return")):
                columns = bus_columns(layout, leg, stations, routes, clocks)
                summary.append(summary_row(leg, bus, layout, columns, boundary))
                tables += [f"{bus.capitalize()} bus of u_refine_{leg}", ""] + bus_table(layout, columns) + [""]
    except InputError as error:
        print(f"bus_plan: {error}", file=sys.stderr)
        return 1
    lines += ["Summary: routed wire, cells on it and hold buffers among them, the worst slack of the bus and its",
              "segment, and the skew (capture less launch clock) of the segment at the partition's pins, in ps", ""]
    lines += rst_table(summary) + [""] + tables

    text = "\n".join(lines) + "\n"
    (flat / "bus_plan.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

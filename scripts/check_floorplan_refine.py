#!/usr/bin/env python3
# =============================================================================
# check_floorplan_refine.py   Floorplan and scan targets of fme_refine
# =============================================================================
"""Usage: check_floorplan_refine.py [FLOORPLAN_JSON]

Reads the summary that the placement stages write (default
build/fme_refine/reports/floorplan.json), prints one line per failure and
exits 1 on any.
"""

import json
import sys

UTILIZATION_RANGE = (0.50, 0.56)
MACRO_MASTER = "fakeregfile_128x64"
CHAIN_COUNT = 4
CHAIN_SPREAD = 1
TOP_LAYER = "M5"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOLERANCE = 0.01


def check(plan):
    failures = []

    # Utilization
    low, high = UTILIZATION_RANGE
    utilization = plan["utilization_floorplan"]
    if not low <= utilization <= high:
        failures.append(f"utilization at floorplan {utilization:.3f} outside {low} to {high}")

    # Signal pins
    for pin in plan["pins"]:
        if pin["sides"] != ["east"]:
            failures.append(f"pin {pin['name']} on {'/'.join(pin['sides']) or 'no edge'}, not east")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {pin['name']} on {layer}, above {TOP_LAYER}")

    # Macros
    core_west, _, core_east, _ = plan["core"]
    macros = [m for m in plan["macros"] if m["master"] == MACRO_MASTER]
    if len(macros) != 6 or len(plan["macros"]) != 6:
        failures.append(f"{len(plan['macros'])} macros, {len(macros)} of them {MACRO_MASTER}, expected 6")
    columns = {}
    for macro in macros:
        columns.setdefault(round(macro["box"][0], 2), []).append(macro)
    if len(columns) != 2 or sorted(len(c) for c in columns.values()) != [3, 3]:
        failures.append(f"macros stand in {len(columns)} columns, expected two of three")
    else:
        west_x, east_x = sorted(columns)
        for macro in columns[west_x]:
            if abs(macro["box"][0] - core_west) > TOLERANCE:
                failures.append(f"{macro['name']} of the west column is off the core's west edge")
            if macro["orientation"] != "MY" or macro["pins_face"] != "east":
                failures.append(f"{macro['name']} in the west column is {macro['orientation']} "
                                f"with pins facing {macro['pins_face']}, expected MY facing east")
        for macro in columns[east_x]:
            if core_east - macro["box"][2] <= TOLERANCE:
                failures.append(f"{macro['name']} of the east column leaves no strip for port registers")
            if macro["orientation"] != "R0" or macro["pins_face"] != "west":
                failures.append(f"{macro['name']} in the east column is {macro['orientation']} "
                                f"with pins facing {macro['pins_face']}, expected R0 facing west")

    # Keep-outs
    halo = plan.get("halo_um", 0)
    if halo <= 0:
        failures.append("no macro halo")
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        covered = any(k[0] <= x0 - halo + TOLERANCE and k[1] <= y0 - halo + TOLERANCE
                      and k[2] >= x1 + halo - TOLERANCE and k[3] >= y1 + halo - TOLERANCE
                      for k in plan["keep_outs"])
        if not covered:
            failures.append(f"{macro['name']} has no keep-out of {halo} um around it")

    # Scan chains
    chains = plan["scan_chains"]
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} scan chains, expected {CHAIN_COUNT}")
    if chains:
        lengths = [chain["length"] for chain in chains]
        if max(lengths) - min(lengths) > CHAIN_SPREAD or min(lengths) == 0:
            failures.append(f"scan chain lengths {lengths} differ by more than {CHAIN_SPREAD}")
    synchronizers = set(plan["synchronizers"])
    for chain in chains:
        for end in ("first", "last"):
            if chain[end] in synchronizers:
                failures.append(f"scan chain {chain['index']} ends on synchronizer stage {chain[end]}")

    # Layers
    signal = plan["routing_layers"]["signal"]
    if signal[-1] != TOP_LAYER or any(layer not in SIGNAL_LAYERS for layer in signal):
        failures.append(f"signal routing on {'-'.join(signal)}, limit {TOP_LAYER}")
    for layer in plan["routing_layers"]["supply"]:
        if layer not in SIGNAL_LAYERS:
            failures.append(f"supply wiring on {layer}, above {TOP_LAYER}")
    if plan["supply_pin_layers"] != [TOP_LAYER]:
        failures.append(f"supply pins on {', '.join(plan['supply_pin_layers']) or 'nothing'}, expected {TOP_LAYER}")

    return failures


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/fme_refine/reports/floorplan.json"
    try:
        with open(path) as handle:
            plan = json.load(handle)
        failures = check(plan)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        failures = [f"cannot read {path}: {error!r}"]

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan_refine.py: {len(failures)} failures in {path}")
        return 1
    print(f"check_floorplan_refine.py: {path} meets every floorplan and scan target")
    return 0


if __name__ == "__main__":
    sys.exit(main())

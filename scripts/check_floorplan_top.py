#!/usr/bin/env python3
# =============================================================================
# check_floorplan_top.py   Floorplan and scan targets of fme_top
# =============================================================================
"""Usage: check_floorplan_top.py FLOORPLAN_JSON

Reads the record that the placement stage writes and prints one line per
failure. Exits 1 on any failure, 0 when every target holds.
"""

import json
import sys

NOTCH_SHARE = (0.28, 0.40)
MAX_UTILIZATION = 0.70
MAX_CHANNEL_UM = 12.0
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
TOP_CHAINS = 4

# Pin groups and the edge of the L that each must sit on
PIN_EDGES = {
    "pix_": "notch_west",
    "sv_": "notch_west",
    "cost_": "notch_south",
    "res_": "south",
    "nbr_": "south",
    "s_axi_": "west",
    "axi_phase": "west",
}


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_notch(plan, failures):
    die = plan["die"]["box"]
    notch = plan["notch"]["box"]
    bounding = (die[2] - die[0]) * (die[3] - die[1])
    share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / bounding
    print(f"notch share of the bounding rectangle: {share:.1%}")
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        failures.append(f"notch is {share:.1%} of the bounding rectangle, outside 28% to 40%")
    if notch[2] < die[2] or notch[3] < die[3]:
        failures.append("notch is not at the north-east corner of the bounding rectangle")
    if not plan["notch"].get("placement_blocked"):
        failures.append("notch has no placement blockage")
    missing = sorted((SIGNAL_LAYERS | SUPPLY_ONLY_LAYERS) - set(plan["notch"].get("blocked_layers", [])))
    if missing:
        failures.append(f"notch is not blocked on {', '.join(missing)}")


def check_utilization(plan, failures):
    utilization = plan["area"]["utilization"]
    print(f"utilization of the L core outside macros: {utilization:.1%}"
          f" ({plan['area']['utilization_with_macros']:.1%} with macros and partitions)")
    if not 0.0 < utilization <= MAX_UTILIZATION:
        failures.append(f"utilization {utilization:.1%} is outside (0%, 70%]")


def check_partitions(plan, failures):
    parts = [macro for macro in plan["macros"] if macro["master"] == "fme_refine"]
    if len(parts) != 4:
        failures.append(f"{len(parts)} fme_refine placements, expected 4")
        return

    # The one furthest east stands at the end of the south leg, the others in
    # the west leg.
    parts.sort(key=lambda macro: macro["box"][0])
    west, east = parts[:3], parts[3]
    for macro in west:
        if macro["orientation"] not in ("R0", "MX"):
            failures.append(f"{macro['name']} in the west leg is {macro['orientation']}, expected R0 or MX")
        if macro["pin_edge"] != "east":
            failures.append(f"{macro['name']} in the west leg has its pins {macro['pin_edge']}, expected east")
    if east["orientation"] != "MY":
        failures.append(f"{east['name']} in the south leg is {east['orientation']}, expected MY")
    if east["pin_edge"] != "west":
        failures.append(f"{east['name']} in the south leg has its pins {east['pin_edge']}, expected west")

    notch = plan["notch"]["box"]
    if east["box"][3] > notch[1]:
        failures.append(f"{east['name']} reaches above the south leg")
    for macro in west:
        if macro["box"][2] > notch[0]:
            failures.append(f"{macro['name']} reaches east of the west leg")

    west.sort(key=lambda macro: macro["box"][1])
    for lower, upper in zip(west, west[1:]):
        if overlap(lower["box"][0], lower["box"][2], upper["box"][0], upper["box"][2]) <= 0:
            failures.append(f"{lower['name']} and {upper['name']} are not stacked")
        channel = upper["box"][1] - lower["box"][3]
        print(f"channel {lower['name']} to {upper['name']}: {channel:.2f} um")
        if not 0.0 < channel <= MAX_CHANNEL_UM:
            failures.append(f"channel between {lower['name']} and {upper['name']} is {channel:.2f} um, "
                            f"expected above 0 and at most {MAX_CHANNEL_UM} um")


def check_pins(plan, failures):
    for group, edge in PIN_EDGES.items():
        sides = plan["pins"].get(group)
        if not sides:
            failures.append(f"no pins of {group}")
            continue
        wrong = {side: count for side, count in sides.items() if side != edge}
        if wrong:
            failures.append(f"{group} pins off the {edge} edge: {wrong}")


def check_layers(plan, failures):
    signal = set(plan["routing"]["signal_layers"])
    supply = set(plan["routing"]["supply_layers"])
    if not signal or not signal <= SIGNAL_LAYERS:
        failures.append(f"signal layers {sorted(signal)} are not within M1 to M7")
    if signal & SUPPLY_ONLY_LAYERS:
        failures.append(f"signals may use {sorted(signal & SUPPLY_ONLY_LAYERS)}, which carry only supply")
    if not SUPPLY_ONLY_LAYERS <= supply:
        failures.append(f"supply grid lacks {sorted(SUPPLY_ONLY_LAYERS - supply)}")


def check_scan(plan, failures):
    chains = plan["scan"]["chains"]
    lengths = plan["scan"]["lengths"]
    print(f"top scan chains: {chains}, lengths {lengths}")
    if chains != TOP_CHAINS or len(lengths) != TOP_CHAINS:
        failures.append(f"{chains} top scan chains, expected {TOP_CHAINS}")
    if any(length <= 0 for length in lengths):
        failures.append(f"empty scan chain among {lengths}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        sys.exit(1)

    failures = []
    for check in (check_notch, check_utilization, check_partitions, check_pins, check_layers, check_scan):
        try:
            check(plan, failures)
        except (KeyError, IndexError, TypeError) as error:
            failures.append(f"{check.__name__}: record lacks {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("floorplan targets of fme_top hold")


if __name__ == "__main__":
    main()

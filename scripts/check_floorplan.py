#!/usr/bin/env python3
import argparse
import json
import re
import os
import sys

# TARGETS
UTILIZATION_PCT = 54.0         # cells after the scan swap and macros, over the core, at the floorplan
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0                   # core width over height, long side east to west
ASPECT_TOLERANCE = 0.05
SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 12
CHANNEL_UM = (8.0, 10.0)       # between the pins of a facing pair
CENTRE_GAP_UM = (25.0, 35.0)
KEEPOUT_UM = 1.0               # no cell closer to a macro
CHAINS = 16
CHAIN_BALANCE = 1.10           # longest chain over shortest
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
ROLES = ("p0", "p1", "inset")
EDGE_OF = [
    (r"cmd_|status", "west"),
    (r"clk_core$|rst_core_n$", "west"),
    (r"pix_", "east"),
    (r"axi_|clk_noc$|rst_noc_n$", "north"),
    (r"scan_", "south"),
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_outline(floorplan, failures):
    lx, ly, ux, uy = floorplan["core"]
    width, height = ux - lx, uy - ly
    if height <= 0 or abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline: core {width:.2f} x {height:.2f} um is not {ASPECT}:1 with the long side east-west")
    used = floorplan["cell_area"] + floorplan["macro_area"]
    utilization = 100.0 * used / (width * height)
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1f}% at the floorplan, target {UTILIZATION_PCT}%")
    if floorplan["flops"] != floorplan["scan_flops"]:
        failures.append(f"scan swap: {floorplan['flops'] - floorplan['scan_flops']} flops are not scan flops")
    return utilization


def check_macros(facts, failures):
    lx, ly, ux, uy = facts["core"]
    srams = []
    for macro in facts["macros"]:
        if macro["master"] != SRAM_MASTER:
            failures.append(f"macros: {macro['name']} is a {macro['master']}")
            continue
        match = re.search(r"u_lane_(\d+)[./]u_line_buffer[./]u_sram_(p0|p1|inset)[./]u_macro$", macro["name"])
        if not match:
            failures.append(f"macros: {macro['name']} belongs to no lane")
            continue
        srams.append((3 * int(match.group(1)) + ROLES.index(match.group(2)), macro))
    if len(srams) != SRAM_COUNT:
        failures.append(f"macros: {len(srams)} SRAMs, {SRAM_COUNT} expected")
        return
    by_x = sorted(srams, key=lambda item: item[1]["box"][0])
    if [slot for slot, _ in by_x] != list(range(SRAM_COUNT)):
        failures.append("macros: SRAMs are not in lane order west to east, P0, P1 and inset side by side")
    for position, (slot, macro) in enumerate(by_x):
        box = macro["box"]
        if abs(box[3] - uy) > 0.01:
            failures.append(f"macros: {macro['name']} top at {box[3]:.3f} um is not flush with the core at {uy:.3f}")
        expected = "MY" if position % 2 == 0 else "R0"
        if macro["orientation"] != expected:
            failures.append(f"macros: {macro['name']} is {macro['orientation']}, its place in the row faces {expected}")
        if macro["nearest_cell"] is not None and macro["nearest_cell"] < KEEPOUT_UM:
            failures.append(f"keep-out: a cell lies {macro['nearest_cell']:.3f} um from {macro['name']}")
        if macro["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"macros: {macro['name']} is {macro['status']}, not fixed")
    for position in range(0, SRAM_COUNT, 2):
        channel = by_x[position + 1][1]["box"][0] - by_x[position][1]["box"][2]
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            failures.append(f"macros: channel of {channel:.2f} um after {by_x[position][1]['name']}")
    west_end = by_x[SRAM_COUNT // 2 - 1][1]["box"][2]
    east_start = by_x[SRAM_COUNT // 2][1]["box"][0]
    gap = east_start - west_end
    if not CENTRE_GAP_UM[0] <= gap <= CENTRE_GAP_UM[1] or not west_end < (lx + ux) / 2 < east_start:
        failures.append(f"macros: centre gap of {gap:.2f} um from {west_end:.2f} to {east_start:.2f}")
    return west_end, east_start


def pin_edge(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.01 else None


def check_pins(facts, gap, failures):
    die = facts["die"]
    lx, ly, ux, uy = facts["core"]
    seen = set()
    for pin in facts["pins"]:
        name = pin["name"]
        seen.add(name)
        wanted = next((edge for pattern, edge in EDGE_OF if re.match(pattern, name)), None)
        edge = pin_edge(pin["box"], die)
        if wanted is None:
            failures.append(f"pins: {name} belongs to no interface")
            continue
        if edge != wanted:
            failures.append(f"pins: {name} is on the {edge or 'inside'} edge, its interface is on the {wanted}")
        number = layer_number(pin["layer"])
        if number is None or number > SIGNAL_TOP_LAYER:
            failures.append(f"pins: {name} is on {pin['layer']}, above the signal layers")
        centre_x = (pin["box"][0] + pin["box"][2]) / 2
        centre_y = (pin["box"][1] + pin["box"][3]) / 2
        if re.match(r"clk_core$|rst_core_n$", name) and centre_y > ly + 0.1 * (uy - ly):
            failures.append(f"pins: {name} at y {centre_y:.2f} um is not at the south end of the west edge")
        if name.startswith("pix_") and centre_y > (ly + uy) / 2:
            failures.append(f"pins: {name} at y {centre_y:.2f} um is not in the south half")
        if wanted == "north" and gap and not gap[0] <= centre_x <= gap[1]:
            failures.append(f"pins: {name} at x {centre_x:.2f} um is outside the centre gap")
    for group in ("cmd_valid", "clk_core", "pix_valid", "axi_arvalid", "clk_noc", "scan_en"):
        if group not in seen:
            failures.append(f"pins: {group} missing")


def check_layers(facts, settings, failures):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None or layer_number(top) != SIGNAL_TOP_LAYER:
        failures.append(f"settings: MAX_ROUTING_LAYER is {top}, signals end on M{SIGNAL_TOP_LAYER}")
    for name in ("MIN_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        number = layer_number(settings.get(name, ""))
        if number is None or number > SIGNAL_TOP_LAYER:
            failures.append(f"settings: {name} is {settings.get(name)}, not a signal layer")
    supply = set(facts["supply_layers"])
    if supply != SUPPLY_LAYERS:
        failures.append(f"supply: layers {sorted(supply)}, expected {sorted(SUPPLY_LAYERS)}")


def check_chains(facts, settings, failures):
    chains = facts["chains"]
    if len(chains) != CHAINS or settings.get("SCAN_CHAINS") != str(CHAINS):
        failures.append(f"scan: {len(chains)} chains traced, SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, "
                        f"{CHAINS} expected")
    lengths = []
    stitched = set()
    for chain in chains:
        index = re.search(r"\[(\d+)\]", chain["scan_in"]).group(1)
        flops = chain["flops"]
        lengths.append(len(flops))
        if chain["scan_out"] != f"scan_out[{index}]":
            failures.append(f"scan: {chain['scan_in']} ends at {chain['scan_out']}")
        clocks = {clock for flop in flops for clock in flop["clocks"]}
        if len(clocks) != 1 or any(len(flop["clocks"]) != 1 for flop in flops):
            failures.append(f"scan: chain {index} mixes clocks {sorted(clocks)}")
        if flops and re.search(r"(^|/)stage1(\[\d+\])*($|\$)", flops[-1]["name"].replace("\\", "")):
            failures.append(f"scan: chain {index} ends on the synchronizer first stage {flops[-1]['name']}")
        for flop in flops:
            if flop["name"] in stitched:
                failures.append(f"scan: {flop['name']} is in two chains")
            stitched.add(flop["name"])
    if lengths and min(lengths) > 0 and max(lengths) / min(lengths) > CHAIN_BALANCE:
        failures.append(f"scan: chain lengths from {min(lengths)} to {max(lengths)} are not balanced")
    if lengths and min(lengths) == 0:
        failures.append("scan: an empty chain")
    if len(stitched) != facts["scan_flops"]:
        failures.append(f"scan: {len(stitched)} flops in chains, {facts['scan_flops']} scan flops placed")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="facts of the database after the floorplan")
    parser.add_argument("--placed", required=True, help="facts of the placed database")
    parser.add_argument("--settings", required=True, help="the flow's configuration")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.placed) as handle:
        placed = json.load(handle)
    settings = read_settings(args.settings)
    failures = []

    utilization = check_outline(floorplan, failures)
    gap = check_macros(placed, failures)
    check_pins(placed, gap, failures)
    check_layers(placed, settings, failures)
    lengths = check_chains(placed, settings, failures)

    lx, ly, ux, uy = floorplan["core"]
    print(f"core {ux - lx:.2f} x {uy - ly:.2f} um, utilization {utilization:.1f}% at the floorplan, "
          f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for failure in failures:
        print(failure)
    print("CHECK-FLOORPLAN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    import pending_row
    sys.exit(pending_row.run(main, "floorplan", "CHECK-FLOORPLAN"))

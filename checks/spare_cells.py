#!/usr/bin/env python3
"""Spare cells of a placed or routed database: every group whole and unchanged, and the readiness figures."""
import argparse
import collections
import math
import os
import re
import sys

# Group contents as flow/scripts/spare_cells.tcl places them: kind -> (count, master)
CONTENTS = {
    "tielo": (1, "TIELOx1_ASAP7_75t_L"),
    "nand2": (4, "NAND2x1_ASAP7_75t_L"),
    "nor2": (4, "NOR2x1_ASAP7_75t_L"),
    "inv": (2, "INVx1_ASAP7_75t_L"),
    "aoi21": (1, "AOI21x1_ASAP7_75t_L"),
    "oai21": (1, "OAI21x1_ASAP7_75t_L"),
    "ao22": (1, "AO22x1_ASAP7_75t_L"),
    "xor2": (1, "XOR2x1_ASAP7_75t_L"),
    "buf": (1, "BUFx2_ASAP7_75t_L"),
    "sdfh": (1, "SDFHx1_ASAP7_75t_L"),
    "tiehi": (1, "TIEHIx1_ASAP7_75t_L"),
}
GATE_KINDS = {"nand2", "nor2", "inv", "aoi21", "oai21", "ao22", "xor2", "buf"}
NAME = re.compile(r"^(spare_\d+_\d+)_(tielo|tiehi|[a-z0-9]+?)(?:_(\d+))?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WINDOW_UM = 40.0
WINDOW_STEP_UM = 10.0
LOGIC_ROW_SHARE = 0.5
AIM_GATES = 30
AIM_FLOPS = 4
REACH_UM = 15.0


class CheckError(Exception):
    pass


def centre(instance, microns):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


def read_design(path):
    try:
        import odb
    except ImportError:
        raise CheckError("reading an .odb needs the OpenROAD Python interpreter (openroad -python)")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path}: no design block in the database")
    return chip.getBlock()


# GROUPS
# A spare is intact when it has its master, is placed, and every input still hangs on its group's tie net, with no
# output load. The flop's SE is on the scan enable's buffer tree and its CLK, SI and QN on nets of their own. Anything
# else is a spare in use.
def read_groups(block):
    microns = block.getDbUnitsPerMicron()
    groups = collections.defaultdict(dict)
    faults = []
    in_use = []
    logic_places = []
    for instance in block.getInsts():
        master = instance.getMaster()
        name = instance.getName()
        match = NAME.match(name)
        if match is None:
            if not master.isBlock() and not PHYSICAL.match(master.getName()) and instance.isPlaced():
                logic_places.append(centre(instance, microns))
            continue
        group, kind, index = match.group(1), match.group(2), match.group(3)
        if kind not in CONTENTS:
            faults.append(f"{name}: unknown spare kind {kind}")
            continue
        groups[group][(kind, int(index or 0))] = instance
        expected = CONTENTS[kind][1]
        if master.getName() != expected:
            faults.append(f"{name} is {master.getName()}, not {expected}")
        if not instance.isPlaced():
            faults.append(f"{name} is not placed")
    for group, members in sorted(groups.items()):
        for kind, (count, _) in CONTENTS.items():
            for index in range(count):
                if (kind, index) not in members:
                    faults.append(f"{group} has no {kind} {index}")
        low = block.findNet(f"{group}_low")
        for (kind, index), instance in sorted(members.items()):
            if kind in ("tielo", "tiehi"):
                continue
            for iterm in instance.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                net_name = net.getName() if net is not None else None
                if kind == "sdfh":
                    if pin == "D" and net_name != f"{group}_low":
                        in_use.append(f"{instance.getName()}/D on {net_name}")
                    elif pin in ("CLK", "SI", "QN") and net is None:
                        faults.append(f"{instance.getName()}/{pin} is open")
                    elif pin == "SE" and (net is None or net_name.startswith("spare_")):
                        faults.append(f"{instance.getName()}/SE on {net_name}, not on the scan enable")
                elif iterm.isInputSignal() and (low is None or net_name != f"{group}_low"):
                    in_use.append(f"{instance.getName()}/{pin} on {net_name}")
                elif iterm.isOutputSignal() and net is not None:
                    in_use.append(f"{instance.getName()}/{pin} drives {net_name}")
    return groups, faults, in_use, logic_places


# READINESS
def readiness(block, groups, logic_places):
    microns = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    left, bottom = core.xMin() / microns, core.yMin() / microns
    right, top = core.xMax() / microns, core.yMax() / microns
    rows = [(row.getBBox().xMin() / microns, row.getBBox().xMax() / microns, row.getBBox().yMin() / microns,
             row.getBBox().yMax() / microns) for row in block.getRows()]
    gates, flops, group_centres = [], [], []
    for group, members in groups.items():
        places = []
        for (kind, _), instance in members.items():
            place = centre(instance, microns)
            places.append(place)
            if kind in GATE_KINDS:
                gates.append(place)
            elif kind == "sdfh":
                flops.append(place)
        group_centres.append((sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)))

    windows = []
    x = left
    while x + WINDOW_UM <= right + 1e-6:
        y = bottom
        while y + WINDOW_UM <= top + 1e-6:
            row_area = sum(max(0.0, min(x1, x + WINDOW_UM) - max(x0, x)) * max(0.0, min(y1, y + WINDOW_UM) - max(y0, y))
                           for x0, x1, y0, y1 in rows)
            if row_area >= LOGIC_ROW_SHARE * WINDOW_UM * WINDOW_UM:
                inside = lambda place: x <= place[0] < x + WINDOW_UM and y <= place[1] < y + WINDOW_UM
                windows.append((x, y, sum(map(inside, gates)), sum(map(inside, flops))))
            y += WINDOW_STEP_UM
        x += WINDOW_STEP_UM

    reach = 0.0
    far = None
    for place in logic_places:
        nearest = min(math.hypot(place[0] - gx, place[1] - gy) for gx, gy in group_centres)
        if nearest > reach:
            reach, far = nearest, place
    return windows, reach, far, len(gates), len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--in-use", action="store_true", help="spares in use are listed, not failed (metal-only ECO)")
    parser.add_argument("--report", help="file for the window table")
    arguments = parser.parse_args()

    try:
        block = read_design(arguments.database)
        groups, faults, in_use, logic_places = read_groups(block)
        if not groups:
            raise CheckError(f"{arguments.database}: no spare cells")
        windows, reach, far, gate_count, flop_count = readiness(block, groups, logic_places)
        if not windows:
            raise CheckError("no 40 um window of the logic area")
    except (CheckError, OSError) as error:
        print(f"SPARE-CELLS FAIL: {error}")
        return 1

    microns = block.getDbUnitsPerMicron()
    spare_area = sum(instance.getMaster().getWidth() * instance.getMaster().getHeight()
                     for members in groups.values() for instance in members.values()) / microns ** 2
    cell_area = 0.0
    cells = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        cells += 1
        cell_area += master.getWidth() * master.getHeight() / microns ** 2
    spares = sum(len(members) for members in groups.values())
    print(f"groups {len(groups)}, spare cells {spares} ({gate_count} gates, {flop_count} flops, "
          f"{spares - gate_count - flop_count} ties) of {cells} placed cells ({100.0 * spares / cells:.2f}%), "
          f"{spare_area:.1f} um2 of {cell_area:.1f} um2 cell area ({100.0 * spare_area / cell_area:.2f}%)")
    worst_gates = min(windows, key=lambda window: window[2])
    worst_flops = min(windows, key=lambda window: window[3])
    short = [window for window in windows if window[2] < AIM_GATES or window[3] < AIM_FLOPS]
    print(f"readiness: {len(windows)} windows of {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um in the logic area (rows over "
          f"{100 * LOGIC_ROW_SHARE:.0f}%, {WINDOW_STEP_UM:.0f} um steps); fewest spare gates {worst_gates[2]} at "
          f"({worst_gates[0]:.0f}, {worst_gates[1]:.0f}) um, fewest spare flops {worst_flops[3]} at "
          f"({worst_flops[0]:.0f}, {worst_flops[1]:.0f}) um; {len(windows) - len(short)} of {len(windows)} windows "
          f"hold at least {AIM_GATES} gates and {AIM_FLOPS} flops")
    print(f"reach: every logic cell has a spare group centre within {reach:.1f} um (farthest at "
          f"({far[0]:.1f}, {far[1]:.1f}) um; aim {REACH_UM:.0f} um)")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("x_um y_um spare_gates spare_flops\n")
            for x, y, gates, flops in windows:
                handle.write(f"{x:.1f} {y:.1f} {gates} {flops}\n")
    if in_use:
        print(f"spares in use: {len(in_use)} pins: " + ", ".join(in_use[:40]))
    if faults:
        print(f"SPARE-CELLS FAIL: {len(faults)} faults: " + "; ".join(faults[:20]))
        return 1
    if in_use and not arguments.in_use:
        print(f"SPARE-CELLS FAIL: {len(in_use)} spare pins in use on a base database: " + ", ".join(in_use[:20]))
        return 1
    print(f"SPARE-CELLS PASS: {len(groups)} groups whole, {spares} spare cells with their masters"
          + (f", {len(in_use)} pins in use" if in_use else ", none in use"))
    return 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import pending_row
    sys.exit(pending_row.run(main, "spare-cells", "SPARE-CELLS"))

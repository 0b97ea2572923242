#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ("LVT", "RVT", "SLVT", "SRAM")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_PREFIX = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
DEFAULT_DB = "build/compositor/3_place.odb"


class CheckError(Exception):
    pass


class Census:
    def __init__(self):
        self.logic = collections.Counter()          # flavour -> cells
        self.physical = collections.Counter()       # master -> cells
        self.macros = collections.Counter()         # master -> cells
        self.cell_area = 0.0                        # um2, spacers left out
        self.core_area = None                       # um2

    def add(self, master, count=1, physical_type=False):
        if physical_type or PHYSICAL_PREFIX.match(master):
            self.physical[master] += count
            return
        match = CELL_NAME.match(master)
        if match is None:
            self.macros[master] += count
            return
        flavour = FLAVOURS.get(match.group(2))
        if flavour is None:
            raise CheckError(f"{master}: unknown threshold flavour suffix _{match.group(2)}")
        self.logic[flavour] += count


# DATABASE
def read_odb(path):
    try:
        import odb
    except ImportError:
        raise CheckError("reading an .odb needs the OpenROAD Python interpreter (openroad -python)")

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path}: no design block in the database")
    block = chip.getBlock()
    microns = block.getDbUnitsPerMicron()

    census = Census()
    for instance in block.getInsts():
        master = instance.getMaster()
        master_type = master.getType()
        census.add(master.getName(), physical_type=master_type in PHYSICAL_TYPES)

        # Spacers are left out of the cell area, as OpenROAD does for utilization
        if master_type != "CORE_SPACER":
            census.cell_area += master.getWidth() * master.getHeight() / microns ** 2

    core = block.getCoreArea()
    census.core_area = core.dx() * core.dy() / microns ** 2
    return census


# NETLIST
STATEMENT_SKIP = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
MODULE_HEADER = re.compile(r"^module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(?:#\s*\(.*\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", re.DOTALL)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)

    # Module bodies and the masters each one instantiates
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        statements = [" ".join(part.split()) for part in body.split(";")]
        statements = [statement for statement in statements if statement]
        if not statements:
            continue
        header = MODULE_HEADER.match(statements[0])
        if header is None:
            raise CheckError(f"{path}: text outside a module: '{statements[0][:60]}'")
        masters = collections.Counter()
        for statement in statements[1:]:
            if STATEMENT_SKIP.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise CheckError(f"{path}: unparsed statement in {header.group(1)}: '{statement[:60]}'")
            masters[instance.group(1)] += 1
        modules[header.group(1)] = masters
    if not modules:
        raise CheckError(f"{path}: no module")

    instantiated = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {len(tops)}: {', '.join(tops)}")

    # Flatten by instance count
    census = Census()

    def walk(name, multiplicity, stack):
        if name in stack:
            raise CheckError(f"{path}: module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, multiplicity * count, stack + [name])
            else:
                census.add(master, multiplicity * count)

    walk(tops[0], 1, [])
    return census


# REPORT
def report(path, census):
    logic_cells = sum(census.logic.values())
    physical_cells = sum(census.physical.values())
    print(f"design: {path}")
    print(f"{'flavour':<10} {'cells':>8} {'share':>8}")
    for flavour in FLAVOUR_ORDER:
        cells = census.logic[flavour]
        share = 100.0 * cells / logic_cells if logic_cells else 0.0
        print(f"{flavour:<10} {cells:>8} {share:>7.2f}%")
    print(f"{'logic':<10} {logic_cells:>8}")
    print(f"physical-only cells: {physical_cells}"
          + "".join(f"\n  {master:<28} {count:>8}" for master, count in sorted(census.physical.items())))
    print(f"macros: {sum(census.macros.values())}"
          + "".join(f"\n  {master:<28} {count:>8}" for master, count in sorted(census.macros.items())))
    if census.core_area:
        utilization = 100.0 * census.cell_area / census.core_area
        print(f"utilization: {utilization:.2f}% ({census.cell_area:.1f} um2 of cells and macros over "
              f"{census.core_area:.1f} um2 of core)")
    else:
        print("utilization: not given, a netlist has no floorplan")

    if logic_cells == 0:
        raise CheckError(f"{path}: no logic cells")
    slvt_share = 100.0 * census.logic["SLVT"] / logic_cells
    if slvt_share > SLVT_LIMIT_PCT:
        print(f"VT-SHARE FAIL: SLVT is {slvt_share:.2f}% of {logic_cells} logic cells, above {SLVT_LIMIT_PCT:.0f}%")
        return False
    print(f"VT-SHARE PASS: SLVT is {slvt_share:.2f}% of {logic_cells} logic cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=DEFAULT_DB, help="placed or routed .odb, or a Verilog netlist")
    arguments = parser.parse_args()
    path = arguments.design

    try:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")
        if path.endswith(".odb"):
            census = read_odb(path)
        elif path.endswith((".v", ".sv")):
            census = read_netlist(path)
        else:
            raise CheckError(f"{path}: neither an .odb nor a Verilog netlist")
        passed = report(path, census)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"VT-SHARE FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import pending_row
    sys.exit(pending_row.run(main, "vt-share", "VT-SHARE"))

#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}
# The averages of set_wire_rc mix several layers, so they take the M1 to M4 factor, the larger one, to keep the
# estimates before routing from falling short of the update.
AVERAGE_FACTOR = 1.10

VT_SUFFIXES = {"LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R", "SLVT": "_ASAP7_75t_SL"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_([A-Z0-9]+)_(LVT|RVT|SLVT|SRAM)_TT_nldm_\w+\.lib(\.gz)?$")
CLASSES = ("xp33 combinational, RVT", "xp33 combinational, LVT", "xp33 combinational, SLVT", "SLVT flip-flops")

CAPACITANCE_KINDS = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")
RULES_PLAIN_LINE = re.compile(r"^(Extraction Rules for OpenRCX|LayerCount \d+|DensityRate [\d. ]+|DensityModel \d+|"
                              r"END DensityModel \d+|WIDTH Table \d+ entries:[\d. ]*|DIAGMODEL (ON|OFF))?$")


class KitError(Exception):
    pass


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise KitError(f"{where}: {' '.join(words)!r} is not a row of numbers")


def scaled(value, factor):
    return f"{value * factor:.9g}"


# LIBERTY
# A group opens with name (arguments) {. Strings and comments are taken whole, so that braces inside them do not
# count. The integrated clock gate is marked by an attribute, not by a group.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|(\w+)\s*\(([^(){};]*)\)\s*\{|'
                           r'\b(clock_gating_integrated_cell)\s*:|[{}]', re.S)
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise KitError(f"cannot read {path} ({error})")

    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        group = match.group(1)
        if group:
            stack.append(group)
            if group == "cell":
                if cell is not None:
                    raise KitError(f"{path}: cell inside cell {cell}")
                cell = match.group(2).strip().strip('"')
                cell_depth = len(stack)
                cells[cell] = set()
            elif cell is not None and group in SEQUENTIAL_GROUPS:
                cells[cell].add(group)
        elif match.group(3):
            if cell is not None:
                cells[cell].add("clock_gating_integrated_cell")
        elif token == "{":
            stack.append("")
        elif token == "}":
            if not stack:
                raise KitError(f"{path}: unbalanced closing brace")
            stack.pop()
            if cell is not None and len(stack) < cell_depth:
                cell = None
    if stack:
        raise KitError(f"{path}: ends inside {len(stack)} open groups")
    if not cells:
        raise KitError(f"{path}: no cells")
    return cells


def barred_cells(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lib")) + glob.glob(os.path.join(folder, "*.lib.gz"))):
        match = LIBERTY_NAME.match(os.path.basename(path))
        if match and match.group(2) in VT_SUFFIXES:
            libraries.setdefault((match.group(2), match.group(1)), []).append(path)
    missing = [f"{family} {vt}" for vt in VT_SUFFIXES for family in FAMILIES if (vt, family) not in libraries]
    if missing:
        raise KitError(f"no TT Liberty for {', '.join(missing)} under {folder}")

    classes = {label: set() for label in CLASSES}
    sources = []
    for (vt, _), paths in sorted(libraries.items()):
        suffix = VT_SUFFIXES[vt]
        for path in paths:
            sources.append(path)
            for name, groups in read_liberty(path).items():
                if not name.endswith(suffix):
                    raise KitError(f"{path}: cell {name} lacks the {vt} suffix {suffix}")
                if not groups and "xp33" in name:
                    classes[f"xp33 combinational, {vt}"].add(name)
                if vt == "SLVT" and groups & {"ff", "ff_bank"}:
                    classes["SLVT flip-flops"].add(name)
    empty = [label for label, names in classes.items() if not names]
    if empty:
        raise KitError(f"no cells found for {', '.join(empty)}")
    return classes, sources


# PLACEMENT AND ROUTE ESTIMATES
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")


def scale_set_rc(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise KitError(f"cannot read {path} ({error.strerror})")

    out = []
    seen = {}
    averages = 0
    for number, line in enumerate(lines, 1):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and int(layer.group(2)) in CAP_FACTORS:
            metal = int(layer.group(2))
            if metal in seen:
                raise KitError(f"{path}: M{metal} is set on lines {seen[metal]} and {number}")
            seen[metal] = number
            value = numbers([layer.group(3)], f"{path}: line {number}")[0]
            out.append(layer.group(1) + scaled(value, CAP_FACTORS[metal]) + layer.group(4))
        elif wire:
            if not averages:
                out.append(f"# Averages scaled by {AVERAGE_FACTOR:g}, the larger factor, because they mix layers")
            averages += 1
            value = numbers([wire.group(3)], f"{path}: line {number}")[0]
            out.append(wire.group(1) + scaled(value, AVERAGE_FACTOR) + wire.group(4))
        else:
            out.append(line)
    missing = [f"M{metal}" for metal in CAP_FACTORS if metal not in seen]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")
    return "\n".join(out) + "\n", averages


# EXTRACTION RULES
# Rows are spacing, coupling, fringe and resistance. In DIAGUNDER rows the fringe column carries the diagonal
# coupling. RESOVER rows hold two spacings, a spare column and the resistance, so those sections are copied untouched.
def section_kind(words):
    if len(words) == 3:
        return words[2]
    if len(words) == 4 and words[3].isdigit():
        return words[2]
    if len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER" and words[3].isdigit() and words[5].isdigit():
        return "OVERUNDER"
    return None


def scale_rules(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise KitError(f"cannot read {path} ({error.strerror})")

    out = []
    rows = {metal: 0 for metal in CAP_FACTORS}
    metal = kind = None
    table = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if table is not None:
            if words == ["END", "DIST"]:
                if table != 0:
                    raise KitError(f"{path}: line {number}: the table ends {table} rows short of its count")
                table = None
                out.append(line)
                continue
            if len(words) != 4:
                raise KitError(f"{path}: line {number}: {len(words)} columns where 4 are expected: {line!r}")
            if table == 0:
                raise KitError(f"{path}: line {number}: more rows than the table's count")
            table -= 1
            values = numbers(words, f"{path}: line {number}")
            if metal in CAP_FACTORS and kind in CAPACITANCE_KINDS:
                if values[1] or values[2]:
                    rows[metal] += 1
                words[1] = scaled(values[1], CAP_FACTORS[metal])
                words[2] = scaled(values[2], CAP_FACTORS[metal])
            out.append(" ".join(words))
            continue

        if words[:1] == ["Metal"]:
            kind = section_kind(words) if len(words) >= 3 and words[1].isdigit() else None
            if kind not in CAPACITANCE_KINDS + ("RESOVER",):
                raise KitError(f"{path}: line {number}: section {line!r} is not understood")
            metal = int(words[1])
        elif re.match(r"^DIST count \d+ width [\d.]+$", line):
            if metal is None:
                raise KitError(f"{path}: line {number}: a table before any Metal section")
            table = int(words[2])
        elif not RULES_PLAIN_LINE.match(line):
            raise KitError(f"{path}: line {number}: {line!r} is not understood")
        out.append(line)
    if table is not None:
        raise KitError(f"{path}: the last table has no END DIST")
    bare = [f"Metal {metal}" for metal, count in rows.items() if count == 0]
    if bare:
        raise KitError(f"{path}: no capacitance for {', '.join(bare)}")
    return "\n".join(out) + "\n", rows


# OUTPUT
def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--platform", default=flow_home and os.path.join(flow_home, "platforms", "asap7"),
                        help="ASAP7 platform folder of the installed kit")
    parser.add_argument("--output", required=True, help="folder for the derived files")
    parser.add_argument("--set-rc", help="setRC.tcl to scale instead of the platform's")
    parser.add_argument("--rules", help="OpenRCX rules to scale instead of the platform's")
    args = parser.parse_args()
    if not args.platform:
        raise KitError("no platform folder: give --platform or set FLOW_HOME")
    set_rc_path = os.path.abspath(args.set_rc or os.path.join(args.platform, "setRC.tcl"))
    rules_path = os.path.abspath(args.rules or os.path.join(args.platform, "rcx_patterns.rules"))

    # A failed run leaves no derived file behind, so that nothing stale is read as the update.
    names = ("barred_cells.txt", "setRC.tcl", "rcx_patterns.rules", "kit_update.txt")
    os.makedirs(args.output, exist_ok=True)
    for name in names:
        path = os.path.join(args.output, name)
        if os.path.exists(path):
            os.remove(path)

    set_rc, averages = scale_set_rc(set_rc_path)
    rules, rows = scale_rules(rules_path)
    classes, sources = barred_cells(os.path.abspath(args.platform))
    barred = sorted(set().union(*classes.values()))

    summary = ["Capacitance factors"]
    summary += [f"  M{metal}  {factor:.2f}" for metal, factor in CAP_FACTORS.items()]
    summary += [f"  set_wire_rc averages  {AVERAGE_FACTOR:.2f} ({averages} lines)", "", "Barred cells"]
    summary += [f"  {label:<28}{len(classes[label]):>5}" for label in CLASSES]
    summary += [f"  {'total, distinct':<28}{len(barred):>5}", "", "Rule rows with capacitance, scaled"]
    summary += [f"  Metal {metal}  {count}" for metal, count in rows.items()]
    summary += ["", "A combinational cell has no ff, ff_bank, latch, latch_bank or statetable group and no",
                "clock_gating_integrated_cell attribute. A flip-flop has an ff or ff_bank group. The TT libraries",
                "are read."]
    summary += ["", "Sources", f"  {set_rc_path}", f"  {rules_path}"] + [f"  {path}" for path in sources]

    outputs = dict(zip(names, ("\n".join(barred) + "\n", set_rc, rules, "\n".join(summary) + "\n")))
    for name, text in outputs.items():
        with open(os.path.join(args.output, name + ".part"), "w") as handle:
            handle.write(text)
    for name in names:
        os.replace(os.path.join(args.output, name + ".part"), os.path.join(args.output, name))

    for label in CLASSES:
        print(f"barred {label}: {len(classes[label])}")
    print(f"barred total: {len(barred)} cells")
    print("rule rows with capacitance, scaled: " + ", ".join(f"Metal {metal} {count}" for metal, count in rows.items()))
    print(f"KIT-UPDATE PASS: wrote {', '.join(names)} to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"KIT-UPDATE FAIL: {error}")
        sys.exit(1)

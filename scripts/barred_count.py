#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HEADER = re.compile(r"^(database|barred_cells|instances) (\S+)$")
INSTANCE = re.compile(r"^instance (\S+) (\S+)$")
END = re.compile(r"^end ([0-9]+)$")
SHOWN = 50
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the {what} ({error.strerror}: {path})")


def read_listing(path):
    header = {}
    instances = []
    ended = None
    for number, line in enumerate(read_lines(path, "listing"), 1):
        if ended is not None:
            raise CheckError(f"line {number} follows the end line")
        if match := HEADER.match(line):
            header[match.group(1)] = match.group(2)
        elif match := INSTANCE.match(line):
            instances.append(match.groups())
        elif match := END.match(line):
            ended = int(match.group(1))
        else:
            raise CheckError(f"line {number} is not understood: {line!r}")

    if ended is None:
        raise CheckError("the listing ends without its end line")
    if ended != len(instances):
        raise CheckError(f"the end line counts {ended} instances, the listing holds {len(instances)}")
    missing = [key for key in ("database", "barred_cells", "instances") if key not in header]
    if missing:
        raise CheckError(f"the listing lacks {', '.join(missing)}")
    return header, instances


# The list holds two kinds of cell only, so the class follows from the name.
def cell_class(master):
    suffix = master.rsplit("_", 1)[-1]
    if "xp33" in master:
        return f"xp33 combinational, {VT_NAMES.get(suffix, suffix)}"
    return "SLVT flip-flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", required=True, help="listing written by barred_count.tcl")
    parser.add_argument("--barred-cells", required=True, help="barred_cells.txt written by kit_update.py")
    parser.add_argument("--report", help="where the count is written")
    args = parser.parse_args()

    try:
        barred = {line.strip() for line in read_lines(args.barred_cells, "barred cell list") if line.strip()}
        if not barred:
            raise CheckError(f"the barred cell list is empty ({args.barred_cells})")
        header, instances = read_listing(args.listing)
        if int(header["barred_cells"]) != len(barred):
            raise CheckError(f"the listing was made from {header['barred_cells']} barred cells, the list holds "
                             f"{len(barred)}")
        strangers = sorted({master for master, _ in instances if master not in barred})
        if strangers:
            raise CheckError(f"the listing names masters that are not barred, first {strangers[0]}")
    except CheckError as error:
        print(f"BARRED-CELLS FAIL: {error}")
        return 1

    by_master = collections.Counter(master for master, _ in instances)
    by_class = collections.Counter(cell_class(master) for master, _ in instances)
    lines = [
        f"barred instances in {header['database']}",
        f"{len(barred)} barred cells, {header['instances']} instances",
        "",
        f"{'class':<40}{'count':>7}",
    ]
    for label in ("xp33 combinational, RVT", "xp33 combinational, LVT", "xp33 combinational, SLVT", "SLVT flip-flops"):
        lines.append(f"{label:<40}{by_class[label]:>7}")
    lines += ["", f"{'master':<40}{'count':>7}"]
    lines += [f"{master:<40}{count:>7}" for master, count in sorted(by_master.items())] or ["(none)"]
    if instances:
        shown = min(SHOWN, len(instances))
        lines += ["", f"instances, first {shown} of {len(instances)}"]
        lines += [f"{name} {master}" for master, name in instances[:SHOWN]]

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    print(f"FIGURE barred_instances {len(instances)}")
    if instances:
        master, name = instances[0]
        plural = "" if len(instances) == 1 else "s"
        print(f"BARRED-CELLS FAIL: {len(instances)} barred instance{plural} in {os.path.basename(header['database'])}, "
              f"first {name} ({master})")
        return 1
    print(f"BARRED-CELLS PASS: no barred instance among {header['instances']} in {header['database']}")
    return 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    import pending_row
    sys.exit(pending_row.run(main, "barred-cells", "BARRED-CELLS"))

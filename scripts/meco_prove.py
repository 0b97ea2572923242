# Usage: openroad -python -exit meco_prove.py --db EDITED.odb --before IN.odb --patched-rtl DIR --liberty LIB... \
#          --seq-liberty LIB --work DIR --report OUT.rpt
import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meco_logic as logic  # noqa: E402
from meco_derive import UNIT_FILES, Report, align_points  # noqa: E402


def pin_lists(block):
    lists = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
        pins |= {("port", bterm.getName()) for bterm in net.getBTerms()}
        lists[net.getName()] = pins
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--patched-rtl", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seq-liberty", required=True)
    parser.add_argument("--top", default="packet_decoder")
    parser.add_argument("--prefix", default="u_packet_decoder/")
    parser.add_argument("--boundary", nargs="*", default=["rst=u_reset_core/rst"])
    parser.add_argument("--ports", nargs="*", default=["cmd_ready"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "meco_prove.log")
    open(log, "w").close()
    report = Report(args.report)
    failed = False

    # FUNCTION
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    cells = logic.read_liberty_cells(args.liberty, set(logic.combinational_masters(block)))
    unit = logic.DatabaseUnit(block, args.prefix, dict(item.split("=", 1) for item in args.boundary), cells)
    unit.build(ports=args.ports)
    known = {point[4:] for point in unit.model.points if point.startswith("reg:")}
    patched = logic.rtl_model([os.path.join(args.patched_rtl, name) for name in UNIT_FILES], args.top,
                              args.seq_liberty, known, args.work, "patched", log)
    points = align_points(unit.model, patched, patched)
    if logic.prove_equal(patched, unit.model, points, args.work, "edited_database_against_patched", log):
        report.say(f"proved: {args.db} equals the patched RTL at all {len(points)} points of {args.prefix} "
                   f"({len(unit.registers)} registers paired by name, scan off)")
    else:
        report.say(f"FAILED: {args.db} differs from the patched RTL at some point of {args.prefix}")
        failed = True

    # NETS WHOSE PIN LIST CHANGED
    before_db = odb.dbDatabase.create()
    odb.read_db(before_db, args.before)
    before = pin_lists(before_db.getChip().getBlock())
    after = pin_lists(block)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    report.say(f"nets whose pin list differs from {args.before}: {len(changed)}")
    for name in changed:
        report.say(f"  {name}")
    report.close()
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""After a metal-only route that left violations, name the spare cells that the derivation should not use again.

Run with openroad -python. Each violation in the router's report names the nets involved. A changed net there is
traced to the spare cells on it: the spare that drives it, or, for a net that no spare drives, the spares whose
inputs the edits joined to it. Those cells are appended to the avoid list, which meco_derive.py reads on its next
try. The script fails when the report is missing or unparsed, when a violation involves no changed net, or when
every spare it traces is already listed, since a new try could then not differ.
"""
import argparse
import re
import sys

import odb

SPARE = re.compile(r"spare_\d+_\d+_[a-z0-9]+?(?:_\d+)?$")
TIE = re.compile(r"spare_\d+_\d+_tie(?:lo|hi)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="the edited database that the route read")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--nets", required=True, help="the nets whose pin list the edits change, one a line")
    parser.add_argument("--avoid", required=True, help="the avoid list, appended to")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    try:
        with open(args.avoid) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        listed = set()

    violations = []
    with open(args.drc) as handle:
        kind = None
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                if kind is None:
                    sys.exit(f"meco_avoid.py: a srcs line without a violation type in {args.drc}")
                nets = [item[4:] for item in text[5:].split() if item.startswith("net:")]
                violations.append((kind, nets))
                kind = None
            elif text.startswith("bbox") or text == "":
                continue
            elif kind is None:
                sys.exit(f"meco_avoid.py: unparsed line in {args.drc}: {text}")
    if not violations:
        sys.exit(f"meco_avoid.py: {args.drc} lists no violation, so there is nothing to avoid")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    added = []
    for kind, nets in violations:
        # The router's report escapes brackets with a backslash, as the database's names do.
        involved = [name for name in nets if name in changed]
        if not involved:
            sys.exit(f"meco_avoid.py: a {kind} involves no changed net ({' '.join(nets)})")
        for name in involved:
            net = block.findNet(name)
            if net is None:
                sys.exit(f"meco_avoid.py: net {name} is not in {args.db}")
            spares = [iterm.getInst() for iterm in net.getITerms()
                      if SPARE.fullmatch(iterm.getInst().getName()) and not TIE.fullmatch(iterm.getInst().getName())]
            drivers = [inst for inst in spares
                       if any(iterm.isOutputSignal() and iterm.getNet() == net for iterm in inst.getITerms())]
            for inst in drivers or spares:
                if inst.getName() not in listed and inst.getName() not in added:
                    added.append(inst.getName())
                    print(f"meco_avoid.py: {inst.getName()} on {name} ({kind})")
    if not added:
        sys.exit("meco_avoid.py: every spare on the violating nets is already avoided")
    with open(args.avoid, "a") as handle:
        for name in added:
            handle.write(f"{name}\n")
    print(f"meco_avoid.py: {len(added)} spare cells added to {args.avoid}")


if __name__ == "__main__":
    main()

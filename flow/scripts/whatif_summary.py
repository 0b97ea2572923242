import argparse
import re
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]
RULES = ("kit", "update")


class SummaryError(Exception):
    pass


def read_sessions(folder, rules):
    figures = {}
    for mode, corner in SESSIONS:
        path = folder / f"{rules}_{mode}_{corner}.txt"
        if not path.exists():
            raise SummaryError(f"{path} is missing")
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5 or fields[0] != mode or fields[1] != corner:
                raise SummaryError(f"{path}: unread line '{line}'")
            figures[(mode, corner, fields[2], fields[3])] = fields[4]
        for kind in ("setup", "hold"):
            if (mode, corner, kind, "wns_ps") not in figures:
                raise SummaryError(f"{path}: no {kind} slack")
    return figures


def read_clock(folder, rules):
    path = folder / f"{rules}_clock_tree.txt"
    if not path.exists():
        raise SummaryError(f"{path} is missing")
    figures = dict(re.findall(r"^FIGURE clock_(\w+) ([-0-9.]+)$", path.read_text(), re.M))
    for name in ("insertion_ps", "skew_ps"):
        if name not in figures:
            raise SummaryError(f"{path}: no {name}")
    return figures


def read_barred(path):
    if not path.exists():
        raise SummaryError(f"{path} is missing")
    match = re.search(r"^FIGURE barred_instances (\d+)$", path.read_text(), re.M)
    if not match:
        raise SummaryError(f"{path}: no count")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--barred", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)
    try:
        timing = {rules: read_sessions(folder, rules) for rules in RULES}
        clock = {rules: read_clock(folder, rules) for rules in RULES}
        barred = read_barred(Path(args.barred))
    except SummaryError as error:
        print(f"WHATIF FAIL: {error}")
        return 1

    rows = [("clk_core insertion delay, slow, ps", clock["kit"]["insertion_ps"], clock["update"]["insertion_ps"]),
            ("clk_core skew, slow, ps", clock["kit"]["skew_ps"], clock["update"]["skew_ps"])]
    for mode, corner in SESSIONS:
        for kind in ("setup", "hold"):
            rows.append((f"{kind} WNS, {mode}, {corner}, ps", timing["kit"][(mode, corner, kind, "wns_ps")],
                         timing["update"][(mode, corner, kind, "wns_ps")]))
    for mode, corner in SESSIONS:
        rows.append((f"slew violations, {mode}, {corner}", timing["kit"][(mode, corner, "slew", "violations")],
                     timing["update"][(mode, corner, "slew", "violations")]))
    for mode, corner in SESSIONS:
        rows.append((f"worst slew, {mode}, {corner}, ps", timing["kit"][(mode, corner, "slew", "worst_ps")],
                     timing["update"][(mode, corner, "slew", "worst_ps")]))
    rows.append(("barred instances", barred, barred))

    print(f"Kit-update what-if on {args.database}, extracted with the kit's rules and with the update's\n")
    print(f"{'figure':40s} {'kit':>10s} {'update':>10s} {'change':>10s}")
    for name, before, after in rows:
        change = float(after) - float(before)
        print(f"{name:40s} {before:>10s} {after:>10s} {change:>+10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import statistics
import os
import sys

HEADER = re.compile(r"^(clock|corner|parasitics|database|macros) (\S+)$")
SINK = re.compile(r"^sink (flop|gate|sram|load|other) (\S+) (-?[0-9.]+|none) (\S+)$")
END = re.compile(r"^end ([0-9]+)$")


class CheckError(Exception):
    pass


def read_arrivals(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the arrivals ({error.strerror}: {path})")

    header = {}
    sinks = []
    ended = None
    for number, line in enumerate(lines, 1):
        if ended is not None:
            raise CheckError(f"line {number} follows the end line")
        if match := HEADER.match(line):
            header[match.group(1)] = match.group(2)
        elif match := SINK.match(line):
            kind, tap, arrival, pin = match.groups()
            if arrival == "none":
                raise CheckError(f"{pin} has no clock arrival")
            sinks.append((kind, tap, float(arrival), pin))
        elif match := END.match(line):
            ended = int(match.group(1))
        else:
            raise CheckError(f"line {number} is not understood: {line!r}")

    if ended is None:
        raise CheckError("the arrivals end without their end line")
    if ended != len(sinks):
        raise CheckError(f"the end line counts {ended} sinks, the file lists {len(sinks)}")
    missing = [key for key in ("clock", "corner", "parasitics", "database", "macros") if key not in header]
    if missing:
        raise CheckError(f"the header lacks {', '.join(missing)}")
    if header["corner"] != "slow":
        raise CheckError(f"the arrivals are at the {header['corner']} corner, not the slow one")
    return header, sinks


def judge(header, sinks, args):
    others = [pin for kind, _, _, pin in sinks if kind == "other"]
    if others:
        raise CheckError(f"the clock reaches {len(others)} cells that are neither tree nor sink, first {others[0]}")
    flops = [sink for sink in sinks if sink[0] == "flop"]
    srams = [sink for sink in sinks if sink[0] == "sram"]
    gates = [sink for sink in sinks if sink[0] == "gate"]
    loads = [sink for sink in sinks if sink[0] == "load"]
    if not flops:
        raise CheckError("the clock reaches no flip-flop")
    if len(srams) != int(header["macros"]):
        raise CheckError(f"the tree reaches {len(srams)} of the {header['macros']} SRAM clock pins")

    # Skew and insertion delay are taken over the flip-flops, gated or not, and the SRAM clock pins. A clock gate's
    # own pin is a node of the tree and is reported apart.
    timed = flops + srams
    arrivals = [arrival for _, _, arrival, _ in timed]
    latest = max(timed, key=lambda sink: sink[2])
    earliest = min(timed, key=lambda sink: sink[2])
    figures = {
        "insertion_ps": latest[2],
        "skew_ps": latest[2] - earliest[2],
        "flop_spread_ps": max(s[2] for s in flops) - min(s[2] for s in flops),
        "mean_ps": statistics.fmean(arrivals),
    }

    lines = [
        f"clk_core tree at the slow corner, {header['parasitics']} parasitics, {header['database']}",
        "",
        f"{'sinks':<40}{'count':>7}{'min ps':>10}{'mean ps':>10}{'max ps':>10}",
    ]

    def row(label, group):
        values = [sink[2] for sink in group]
        if values:
            lines.append(f"{label:<40}{len(values):>7}{min(values):>10.1f}{statistics.fmean(values):>10.1f}"
                         f"{max(values):>10.1f}")

    row("flip-flops", flops)
    row("SRAM clock pins", srams)
    row("clock gates (apart)", gates)
    row("dummy loads (apart)", loads)
    for tap in sorted({sink[1] for sink in flops}):
        row(f"flip-flops, {tap}", [sink for sink in flops if sink[1] == tap])
    lines += [
        "",
        f"insertion delay {figures['insertion_ps']:.1f} ps at {latest[3]} (limit {args.max_insertion_ps:g} ps)",
        f"skew {figures['skew_ps']:.1f} ps from {earliest[3]} to {latest[3]} (limit {args.max_skew_ps:g} ps)",
        f"flip-flop spread {figures['flop_spread_ps']:.1f} ps",
    ]
    for kind, tap, arrival, pin in sorted(srams, key=lambda sink: sink[3]):
        lines.append(f"SRAM {pin} at {arrival:.1f} ps")

    misses = []
    if figures["insertion_ps"] > args.max_insertion_ps:
        misses.append(f"insertion delay {figures['insertion_ps']:.1f} ps over the limit of {args.max_insertion_ps:g} ps")
    if figures["skew_ps"] > args.max_skew_ps:
        misses.append(f"skew {figures['skew_ps']:.1f} ps over the limit of {args.max_skew_ps:g} ps")
    return figures, lines, misses, len(flops), len(srams)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="arrivals written by clock_tree_check.tcl")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--report", help="where the figures are written")
    args = parser.parse_args()

    try:
        header, sinks = read_arrivals(args.arrivals)
        figures, lines, misses, flops, srams = judge(header, sinks, args)
    except CheckError as error:
        print(f"CLOCK-TREE FAIL: {error}")
        return 1

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    for figure, value in figures.items():
        print(f"FIGURE clock_{figure} {value:.1f}")
    if misses:
        for miss in misses:
            print(f"CLOCK-TREE FAIL: {miss}")
        return 1
    print(f"CLOCK-TREE PASS: insertion delay {figures['insertion_ps']:.1f} ps, skew {figures['skew_ps']:.1f} ps "
          f"over {flops} flip-flops and {srams} SRAM clock pins")
    return 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
    import pending_row
    sys.exit(pending_row.run(main, "clock-tree", "CLOCK-TREE"))

#!/usr/bin/env python3
import argparse
import csv
import json
import re
import statistics
import sys

CLOCK_GROUPS = {
    "buffer": ["buffer_trunk", "buffer_htree", "buffer_tap", "buffer_split", "buffer_branch", "buffer_leaf",
               "buffer_noc", "buffer_sram", "buffer_stock", "load"],
    "delay": ["delay"],
    "gate": ["gate", "gate_clone"],
}
HOLD_KINDS = ["scan", "sram", "functional", "unconnected"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class FactsError(Exception):
    pass


def read_lines(path, session):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FactsError(f"cannot read {path} ({error.strerror})")
    if not lines or lines[-1] != "end":
        raise FactsError(f"{path} ends without its end line, so the openroad session did not finish")
    fields = [line.split() for line in lines[:-1]]
    if len(fields) < 2 or fields[0][0] != "database" or fields[1] != ["session", session]:
        raise FactsError(f"{path} is not the {session} session's facts")
    return fields[0][1], fields[2:]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FactsError(f"{where}: {text!r} is not a number")


# DATABASE SESSION
def read_database(path):
    database, rows = read_lines(path, "database")
    facts = {"database": database, "excluded": {}, "srams": [], "unrouted": [], "clock": [], "clock_sinks": {},
             "hold": []}
    for row in rows:
        key = row[0]
        if key == "instances" and len(row) == 2:
            facts["instances"] = int(row[1])
        elif key == "cells" and len(row) == 3:
            facts[f"cells_{row[1]}"] = number(row[2], "cells")
        elif key == "excluded" and len(row) == 4:
            facts["excluded"][f"{row[1]} {row[2]}"] = int(row[3])
        elif key == "sram" and len(row) == 3:
            facts["srams"].append(row[1])
        elif key == "wire" and len(row) == 3:
            facts[f"wire_{row[1]}"] = number(row[2], "wire")
        elif key == "unrouted" and len(row) == 2:
            facts["unrouted"].append(row[1])
        elif key == "clock" and len(row) == 5:
            facts["clock"].append({"clock": row[1], "group": row[2], "instance": row[3], "cell": row[4]})
        elif key == "clock_sink" and len(row) == 4:
            facts["clock_sinks"][f"{row[1]} {row[2]}"] = int(row[3])
        elif key == "clock_nets" and len(row) == 4:
            facts["clock_nets_reached"] = int(row[1])
            facts["clock_nets"] = int(row[3])
        elif key == "hold" and len(row) == 6:
            scan, sram, other = (int(value) for value in row[3:6])
            facts["hold"].append({"instance": row[1], "cell": row[2], "scan": scan, "sram": sram, "other": other})
        else:
            raise FactsError(f"{path}: line not understood: {' '.join(row)}")

    needed = ["instances", "cells_placed", "cells_unplaced", "cells_area_um2", "wire_nets", "wire_patches",
              "wire_clock_um", "wire_other_um", "clock_nets"]
    missing = [key for key in needed if key not in facts]
    if missing:
        raise FactsError(f"{path} lacks {', '.join(missing)}")
    for key, label in (("srams", "SRAM"), ("clock", "clock network"), ("hold", "hold cell"),
                       ("clock_sinks", "clock sink")):
        if not facts[key]:
            raise FactsError(f"{path} lists no {label}")
    unknown = {node["group"] for node in facts["clock"]} - {g for groups in CLOCK_GROUPS.values() for g in groups}
    if unknown:
        raise FactsError(f"{path}: unknown clock groups {', '.join(sorted(unknown))}")
    return facts


def hold_kind(cell):
    if cell["sram"]:
        return "sram"
    if cell["scan"] and not cell["other"]:
        return "scan"
    if not cell["scan"] and not cell["other"]:
        return "unconnected"
    return "functional"


# TIMING SESSIONS
def read_timing(path, corner):
    database, rows = read_lines(path, corner)
    facts = {"database": database, "srams": {}, "earliest": None}
    for row in rows:
        key = row[0]
        if key == "registers" and len(row) == 6 and row[1] == "clk_core" and row[3] == "earliest":
            facts["registers"] = int(row[2])
            facts["earliest"] = (number(row[4], "earliest"), row[5])
        elif key == "register_none" and len(row) == 2:
            raise FactsError(f"{path}: {row[1]} has no clock arrival at the {corner} corner")
        elif key == "sram" and len(row) >= 4 and row[2] == "clock":
            if row[3] == "none":
                raise FactsError(f"{path}: {row[1]} has no clock arrival at the {corner} corner")
            facts["srams"][row[1]] = {"arrival": number(row[3], row[1]), "starts": []}
        elif key == "start" and len(row) == 5:
            if row[1] not in facts["srams"]:
                raise FactsError(f"{path}: start point of unknown SRAM {row[1]}")
            if row[2] != "other" and row[3] == "none":
                raise FactsError(f"{path}: {row[4]} has no clock arrival at the {corner} corner")
            arrival = None if row[3] == "none" else number(row[3], row[4])
            facts["srams"][row[1]]["starts"].append((row[2], arrival, row[4]))
        else:
            raise FactsError(f"{path}: line not understood: {' '.join(row)}")
    if facts["earliest"] is None:
        raise FactsError(f"{path} lacks the clk_core register arrivals")
    if not facts["srams"]:
        raise FactsError(f"{path} lists no SRAM")
    return facts


def sram_leads(timing):
    rows = []
    for name, sram in sorted(timing["srams"].items()):
        core = [arrival for clock, arrival, _ in sram["starts"] if clock == "clk_core"]
        if not core:
            raise FactsError(f"{name} has no clk_core register behind its inputs")
        mean = statistics.fmean(core)
        rows.append({
            "sram": name,
            "clock_ps": sram["arrival"],
            "registers": len(core),
            "other_starts": len(sram["starts"]) - len(core),
            "mean_ps": mean,
            "min_ps": min(core),
            "max_ps": max(core),
            "lead_ps": mean - sram["arrival"],
        })
    return rows


# POWER TABLE
def read_power(path, database, signoff_report):
    srams = {name.replace("\\", "") for name in database["srams"]}
    clock = {node["instance"].replace("\\", "") for node in database["clock"]}
    groups = {group: {"count": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
              for group in ("sram", "clock", "rest")}
    seen = set()
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != POWER_COLUMNS:
                raise FactsError(f"{path} has the columns {reader.fieldnames}, not {POWER_COLUMNS}")
            for row in reader:
                name = row["instance"]
                if row["cell"].startswith("fakeram"):
                    group = "sram"
                elif name in clock:
                    group = "clock"
                else:
                    group = "rest"
                if group != "rest":
                    seen.add(name)
                groups[group]["count"] += 1
                for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    groups[group][column] += number(row[column], f"{path}, {name}")
    except OSError as error:
        raise FactsError(f"cannot read {path} ({error.strerror})")

    rows = sum(group["count"] for group in groups.values())
    if rows != database["instances"]:
        raise FactsError(f"{path} has {rows} instances and the database {database['instances']}, so the table is "
                         f"not of this database")
    absent = sorted((srams | clock) - seen)
    if absent:
        raise FactsError(f"{path} lacks {len(absent)} SRAM or clock instances of the database, first {absent[0]}")

    try:
        with open(signoff_report) as handle:
            report = json.load(handle)
        reported_mw = float(report["figures"]["power_mw"])
    except OSError as error:
        raise FactsError(f"cannot read {signoff_report} ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        raise FactsError(f"{signoff_report} has no figures.power_mw")
    table_mw = sum(group["total_w"] for group in groups.values()) * 1e3
    scaled = {}
    for name, group in groups.items():
        scaled[name] = {"count": group["count"]}
        for column in ("internal", "switching", "leakage", "total"):
            scaled[name][f"{column}_mw"] = group[f"{column}_w"] * 1e3
    return {
        "groups": scaled,
        "table_mw": table_mw,
        "signoff_mw": reported_mw,
        "difference_mw": reported_mw - table_mw,
        "difference_per_sram_mw": (reported_mw - table_mw) / len(srams),
    }


# REPORT
def build(args):
    database = read_database(args.database)
    corners = {corner: read_timing(path, corner) for corner, path in (("slow", args.slow), ("fast", args.fast))}
    for corner, timing in corners.items():
        if timing["database"] != database["database"]:
            raise FactsError(f"the {corner} session read {timing['database']}, not {database['database']}")
        if set(timing["srams"]) != set(database["srams"]):
            raise FactsError(f"the {corner} session times other SRAMs than the database lists")
    power = read_power(args.power, database, args.signoff_report)

    holds = {kind: {"HB": 0, "BUF": 0} for kind in HOLD_KINDS}
    hb_sizes = {}
    for cell in database["hold"]:
        family = "HB" if cell["cell"].startswith("HB") else "BUF"
        holds[hold_kind(cell)][family] += 1
        if family == "HB":
            size = re.match(r"HB\d", cell["cell"]).group(0)
            hb_sizes[size] = hb_sizes.get(size, 0) + 1
    mixed = sum(1 for cell in database["hold"] if cell["scan"] and cell["other"] and not cell["sram"])

    clock_counts = {}
    for node in database["clock"]:
        key = (node["clock"], node["group"])
        clock_counts[key] = clock_counts.get(key, 0) + 1
    clocks = sorted({node["clock"] for node in database["clock"]})
    groups = [group for kind in CLOCK_GROUPS.values() for group in kind]

    leads = {corner: sram_leads(timing) for corner, timing in corners.items()}
    figures = {
        "database": database["database"],
        "cells": {
            "placed": int(database["cells_placed"]),
            "unplaced": int(database["cells_unplaced"]),
            "area_um2": database["cells_area_um2"],
            "srams": len(database["srams"]),
            "excluded": database["excluded"],
        },
        "wire": {
            "signal_um": database["wire_clock_um"] + database["wire_other_um"],
            "clock_um": database["wire_clock_um"],
            "other_um": database["wire_other_um"],
            "routed_nets": int(database["wire_nets"]),
            "patches": int(database["wire_patches"]),
            "unrouted": database["unrouted"],
        },
        "hold": {
            "cells": len(database["hold"]),
            "hb": sum(kind["HB"] for kind in holds.values()),
            "buffers": sum(kind["BUF"] for kind in holds.values()),
            "by_kind": holds,
            "hb_sizes": hb_sizes,
            "scan_and_functional_ends": mixed,
        },
        "clock_network": {
            "buffers": sum(count for (_, group), count in clock_counts.items() if group in CLOCK_GROUPS["buffer"]),
            "delay_cells": sum(count for (_, group), count in clock_counts.items() if group == "delay"),
            "gates": sum(count for (_, group), count in clock_counts.items() if group in CLOCK_GROUPS["gate"]),
            "gate_clones": sum(count for (_, group), count in clock_counts.items() if group == "gate_clone"),
            "by_clock": {clock: {group: clock_counts.get((clock, group), 0) for group in groups} for clock in clocks},
            "sinks": database["clock_sinks"],
            "clock_nets": database["clock_nets"],
            "clock_nets_reached": database["clock_nets_reached"],
        },
        "sram_leads": {
            corner: {
                "earliest_core_register_ps": corners[corner]["earliest"][0],
                "earliest_core_register": corners[corner]["earliest"][1],
                "core_registers": corners[corner]["registers"],
                "late_srams": sum(1 for row in leads[corner] if row["lead_ps"] < 0),
                "srams": leads[corner],
            }
            for corner in corners
        },
        "power": power,
    }
    return figures, report_lines(figures, groups)


def report_lines(figures, groups):
    cells = figures["cells"]
    wire = figures["wire"]
    hold = figures["hold"]
    clock = figures["clock_network"]
    power = figures["power"]
    lines = [f"Implementation facts of {figures['database']}", ""]

    lines += [
        "CELLS",
        f"placed standard cells  {cells['placed']:,} (unplaced {cells['unplaced']:,})",
        f"cell area              {cells['area_um2']:,.2f} um2",
        f"SRAMs                  {cells['srams']}",
        "left out: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(cells["excluded"].items())),
        "tie cells are counted",
        "",
    ]

    lines += [
        "ROUTED WIRE (centreline of the database's wire paths, vias and patches excluded)",
        f"signal nets            {wire['signal_um']:,.1f} um over {wire['routed_nets']:,} routed nets",
        f"clock nets             {wire['clock_um']:,.1f} um",
        f"other nets             {wire['other_um']:,.1f} um",
        f"patch rectangles       {wire['patches']:,}",
        f"nets with pins and no wire  {len(wire['unrouted'])}" + (f" ({', '.join(wire['unrouted'][:5])})"
                                                                    if wire["unrouted"] else ""),
        "",
    ]

    lines += [
        "HOLD CELLS (traced forward through HB and BUF cells)",
        f"{'kind':<14}{'HB':>8}{'hold* BUF':>11}",
    ]
    for kind in HOLD_KINDS:
        lines.append(f"{kind:<14}{hold['by_kind'][kind]['HB']:>8,}{hold['by_kind'][kind]['BUF']:>11,}")
    lines += [
        f"{'total':<14}{hold['hb']:>8,}{hold['buffers']:>11,}",
        "HB sizes: " + ", ".join(f"{size} {count:,}" for size, count in sorted(hold["hb_sizes"].items())),
        f"functional cells that also reach scan inputs: {hold['scan_and_functional_ends']:,}",
        "",
    ]

    clocks = sorted(clock["by_clock"])
    lines += [
        "CLOCK NETWORK (walked from the clock ports over CLOCK nets)",
        f"{'group':<16}" + "".join(f"{name:>10}" for name in clocks) + f"{'total':>10}",
    ]
    for group in groups:
        counts = [clock["by_clock"][name][group] for name in clocks]
        if sum(counts):
            lines.append(f"{group:<16}" + "".join(f"{count:>10,}" for count in counts) + f"{sum(counts):>10,}")
    lines += [
        f"clock buffers {clock['buffers']:,}, delay cells {clock['delay_cells']:,}, "
        f"clock gates {clock['gates']:,} ({clock['gate_clones']:,} of them clones)",
        "sinks: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(clock["sinks"].items())),
        f"CLOCK nets reached {clock['clock_nets_reached']:,} of {clock['clock_nets']:,}",
        "",
    ]

    for corner, leads in figures["sram_leads"].items():
        lines += [
            f"SRAM CLOCK LEADS, {corner.upper()} CORNER (late arrivals, lead = register mean minus SRAM clock)",
            f"{'SRAM':<46}{'clk ps':>9}{'regs':>6}{'mean ps':>9}{'min ps':>9}{'max ps':>9}{'lead ps':>9}",
        ]
        for row in leads["srams"]:
            lines.append(f"{row['sram']:<46}{row['clock_ps']:>9.1f}{row['registers']:>6}{row['mean_ps']:>9.1f}"
                         f"{row['min_ps']:>9.1f}{row['max_ps']:>9.1f}{row['lead_ps']:>9.1f}")
        others = sum(row["other_starts"] for row in leads["srams"])
        lines += [
            f"SRAMs later than their registers' mean: {leads['late_srams']} of {len(leads['srams'])}",
            f"earliest clk_core register {leads['earliest_core_register_ps']:.1f} ps at "
            f"{leads['earliest_core_register']} (of {leads['core_registers']:,})",
            f"start points other than clk_core registers: {others}",
            "",
        ]

    lines += [
        "POWER, TYPICAL CORNER, WORKLOAD (sign-off instance table)",
        f"{'group':<10}{'instances':>11}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}",
    ]
    for name, label in (("sram", "SRAM"), ("clock", "clock"), ("rest", "rest")):
        group = power["groups"][name]
        lines.append(f"{label:<10}{group['count']:>11,}{group['internal_mw']:>13.3f}{group['switching_mw']:>14.3f}"
                     f"{group['leakage_mw']:>12.3f}{group['total_mw']:>10.3f}")
    lines += [
        f"{'sum':<10}{'':>50}{power['table_mw']:>10.3f}",
        f"sign-off total (figures.power_mw) {power['signoff_mw']:.3f} mW, "
        f"{power['difference_mw']:.3f} mW above the table ({power['difference_per_sram_mw']:.3f} mW per SRAM)",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="database session's facts")
    parser.add_argument("--slow", required=True, help="slow corner session's facts")
    parser.add_argument("--fast", required=True, help="fast corner session's facts")
    parser.add_argument("--power", required=True, help="sign-off power table by instance")
    parser.add_argument("--signoff-report", required=True, help="sign-off report.json")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        figures, lines = build(args)
    except FactsError as error:
        print(f"IMPL-FACTS FAIL: {error}")
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

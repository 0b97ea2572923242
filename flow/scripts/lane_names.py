#!/usr/bin/env python3
"""Checks that a synthesized netlist names its layer lanes as the flow's scripts and the released databases do.

The top module must instantiate u_lane_0 to u_lane_(LAYERS - 1), each as the module layer_lane$compositor.u_lane_N,
and no instance or module may keep the name of the generate block that holds the fourth lane (g_lane_3).
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--layers", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    top = re.search(r"^module compositor\(.*?^endmodule", text, re.M | re.S)
    if not top:
        print(f"lane_names: {args.netlist} has no module compositor")
        return 1
    lanes = re.findall(r"^\s*(\\\S+)\s+(\\?\S+)\s*\(", top.group(0), re.M)
    found = sorted((name, module) for module, name in lanes if "lane" in module or "lane" in name)
    wanted = sorted((f"u_lane_{n}", f"\\layer_lane$compositor.u_lane_{n}") for n in range(args.layers))
    misses = []
    if found != wanted:
        misses.append(f"lane instances in compositor: {found}, wanted {wanted}")
    scoped = sorted(set(re.findall(r"\S*g_lane_\d\S*", text)))
    if scoped:
        misses.append(f"{len(scoped)} names keep a generate block's name, first {scoped[0]}")
    for miss in misses:
        print(f"lane_names: {miss}")
    if misses:
        return 1
    print(f"lane_names: {args.netlist}: compositor instantiates {', '.join(name for name, _ in found)}; "
          "no name holds g_lane_")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

STAGES_BACK = 400
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.MULTILINE)


def read(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        instances[name] = (master, pins, match.span())
        for pin in ("QN", "Y"):
            if pins.get(pin):
                driver[pins[pin]] = name
    alias = {target: source for target, source in ASSIGN.findall(text)}
    return text, instances, driver, alias


def flop_before_port(port, instances, driver, alias):
    """The scan flop STAGES_BACK stages before the port, walking back over buffers and inverters."""
    net = alias.get(port, port)
    flop = None
    for _ in range(STAGES_BACK):
        while True:
            name = driver.get(net)
            if name is None:
                sys.exit(f"make_bad_netlist: {net} has no driver")
            master, pins, _ = instances[name]
            if master.startswith("SDF"):
                break
            if not re.match(r"^(BUF|HB|INV|CKINV)", master):
                sys.exit(f"make_bad_netlist: {net} is driven by {name} ({master}), not a scan path cell")
            net = pins["A"]
        flop = name
        net = pins["SI"]
    return flop


def connect(text, instance, pin, net):
    master, pins, (start, end) = instance
    statement = text[start:end]
    changed = re.sub(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", statement, count=1)
    if changed == statement:
        sys.exit(f"make_bad_netlist: no pin {pin} to change")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("swap", "hold"), required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text, instances, driver, alias = read(arguments.netlist)

    # Both faults sit mid-way in chain 5, and the swap takes the same stage of chain 3
    target = flop_before_port("scan_out[5]", instances, driver, alias)
    edits = []
    if arguments.fault == "swap":
        other = flop_before_port("scan_out[3]", instances, driver, alias)
        target_net = instances[target][1]["SI"]
        other_net = instances[other][1]["SI"]
        edits.append((instances[target][2], connect(text, instances[target], "SI", other_net + " ")))
        edits.append((instances[other][2], connect(text, instances[other], "SI", target_net + " ")))
        print(f"swapped the scan inputs of {target} and {other}")
    else:
        edits.append((instances[target][2], connect(text, instances[target], "SE", "1'b0")))
        print(f"tied SE of {target} low")

    for (start, end), statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)


main()

# Usage: openroad -python -exit meco_derive.py --db IN.odb --base-rtl DIR --patched-rtl DIR --liberty LIB... \
#          --work DIR --edits OUT.tcl --report OUT.rpt
import argparse
import os
import json
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meco_logic as logic  # noqa: E402

UNIT_FILES = ["compositor_pkg.sv", "clock_gate.sv", "packet_decoder.sv"]
WIDTH = 8192
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
SCARCITY = 0.1
PRODUCT_NETS = 5
REFINE_ROUNDS = 40
# Fan-out of an existing net to spare inputs: a net whose new loads and driver span more than this box half-perimeter
# (um), or that gains more than this many loads, reaches them through a tree of spare buffers (Patch.buffer_fanout).
FANOUT_SPAN_UM = 40.0
FANOUT_LOADS = 6
# A repeater goes this far toward the loads it feeds, short of FANOUT_SPAN_UM, since the spares sit on a 20 um grid.
FANOUT_STEP_UM = 30.0
FANOUT_BUFFER = "BUFx2_ASAP7_75t_L"
# Where no spare buffer is near, two inverting spares of one group make one: an inverter, or a NAND2 with one input
# tied high, or a NOR2 with one input tied low (input A carries the signal).
FANOUT_INVERTERS = {"INVx1_ASAP7_75t_L": {}, "NAND2x1_ASAP7_75t_L": {"B": "const:1"},
                    "NOR2x1_ASAP7_75t_L": {"B": "const:0"}}
# A pair costs this much more than a buffer at the same distance (um), so that buffers go first.
FANOUT_PAIR_COST_UM = 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--base-rtl", required=True)
    parser.add_argument("--patched-rtl", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seq-liberty", required=True)
    parser.add_argument("--top", default="packet_decoder")
    parser.add_argument("--prefix", default="u_packet_decoder/")
    parser.add_argument("--boundary", nargs="*", default=["rst=u_reset_core/rst"])
    parser.add_argument("--ports", nargs="*", default=["cmd_ready"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--avoid", help="spare cells not to use, one a line (written by meco_avoid.py)")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "meco_derive.log")
    open(log, "w").close()
    report = Report(args.report)

    # MODELS
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    avoid = []
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    spares = Spares(block, avoid)
    cells = logic.read_liberty_cells(args.liberty, set(logic.combinational_masters(block)) | spares.masters())
    boundary = dict(item.split("=", 1) for item in args.boundary)
    unit = logic.DatabaseUnit(block, args.prefix, boundary, cells)
    unit.build(ports=args.ports)
    known = {point[4:] for point in unit.model.points if point.startswith("reg:")}
    base = logic.rtl_model([os.path.join(args.base_rtl, name) for name in UNIT_FILES], args.top,
                           args.seq_liberty, known, args.work, "base", log)
    patched = logic.rtl_model([os.path.join(args.patched_rtl, name) for name in UNIT_FILES], args.top,
                              args.seq_liberty, known, args.work, "patched", log)
    points = align_points(unit.model, base, patched)
    report.say(f"database {args.db}: {len(points)} points of {args.prefix} ({len(unit.registers)} registers)")
    if avoid:
        report.say(f"spare cells not used, after an earlier route could not reach them: {' '.join(avoid)}")

    # CHANGED POINTS
    variables = sorted(set(base.variables) | set(patched.variables) | set(unit.model.variables))
    values = logic.random_values(variables, WIDTH, 1)
    base_values = base.simulate(values, WIDTH)
    patched_values = patched.simulate(values, WIDTH)
    unit_values = unit.model.simulate(values, WIDTH)
    if not logic.prove_equal(base, unit.model, points, args.work, "database_against_base", log):
        sys.exit("meco_derive.py: the database is not equivalent to the base RTL at the registers")
    report.say(f"proved: the database equals the base RTL at all {len(points)} points")
    changed = [point for point in points
               if base_values[base.points[point]] != patched_values[patched.points[point]]]
    unchanged = [point for point in points if point not in changed]
    if not logic.prove_equal(base, patched, unchanged, args.work, "base_against_patched", log):
        sys.exit("meco_derive.py: a point that simulates unchanged differs in the proof")
    report.say(f"proved: {len(unchanged)} points keep their function; {len(changed)} differ on simulated inputs:")
    for point in changed:
        report.say(f"  {point}")

    # PATCH
    # Cut points and products are chosen on the simulated inputs and then proved for each point. An input at which
    # a proof fails joins the simulated ones and the choice is made again.
    width = WIDTH
    for attempt in range(REFINE_ROUNDS + 1):
        mask = (1 << width) - 1
        patched_values = patched.simulate(values, width)
        unit_values = unit.model.simulate(values, width)
        targets = {point: Target(point, unit, patched_values[patched.points[point]], unit_values)
                   for point in changed if "~" not in point}
        # Nets between a replaced net and its point take the new function, so they cannot stand for the old one.
        pool = Pool(unit, unit_values, mask, set().union(*(target.passed for target in targets.values())))
        cones = {point: cone_network(target, patched, patched_values, pool) for point, target in targets.items()}
        forms = {point: form_network(target, pool, mask) for point, target in targets.items()}
        failures = {}
        for point in sorted(targets):
            for kind, network in (("cone", cones[point]), ("form", forms[point])):
                if network is not None:
                    counterexample = network_counterexample(network, point, unit, patched, args.work, log)
                    if counterexample is not None:
                        failures[(point, kind)] = counterexample
        if not failures:
            break
        if attempt == REFINE_ROUNDS:
            if any(kind == "cone" for _, kind in failures):
                sys.exit("meco_derive.py: a cut point chosen by simulation still fails its proof")
            for point, _ in failures:
                report.say(f"{point}: no product of existing nets passed the proof, so the cone is kept")
                forms[point] = None
            break
        for offset, key in enumerate(sorted(failures)):
            for name in values:
                values[name] |= failures[key].get(name, 0) << (width + offset)
        width += len(failures)
    report.say(f"every network proved after {attempt} rounds of added inputs ({width} simulated inputs)")
    library = spare_liberty(cells, spares, args.work)

    # Each point takes the cheaper of its two networks when mapped alone; sharing between points is then
    # weighed by mapping the three sets whole.
    mixed = {}
    for point in sorted(targets):
        mixed[point] = cones[point]
        if forms[point] is None:
            continue
        cone_cost = map_network({point: cones[point]}, library, spares, cells, pool, args.work, "point", log).cost
        form_cost = map_network({point: forms[point]}, library, spares, cells, pool, args.work, "point", log).cost
        if form_cost < cone_cost:
            mixed[point] = forms[point]
        report.say(f"{point}: cone {cone_cost:.1f}, old function joined with existing nets {form_cost:.1f}")
    networks = {
        "cone": cones,
        "form": {point: forms[point] or cones[point] for point in targets},
        "mixed": mixed,
    }
    mapped = {}
    for name, network in networks.items():
        mapped[name] = map_network(network, library, spares, cells, pool, args.work, name, log)
        report.say(f"mapped as {name}: {mapped[name].describe()}")
    choice = min(mapped, key=lambda name: (mapped[name].cost, name))
    report.say(f"chosen: {choice}")
    patch = mapped[choice]

    # SPARES AND EDITS
    edits = Edits(block)
    patch.place(unit, targets, spares, block, pool.excluded)
    patch.buffer_fanout(spares, report, targets, block)
    patch.write_edits(edits, targets, spares)
    check_edits(unit, patched, points, edits, cells, args.work, log, report)
    edits.write(args.edits, report, patch, choice, spares)
    report.close()


class Report:
    def __init__(self, path):
        self.handle = open(path, "w")

    def say(self, text):
        print(text)
        self.handle.write(text + "\n")
        self.handle.flush()

    def close(self):
        self.handle.close()


def align_points(database, base, patched):
    """The points of the database model, with each clone of a gate paired with its gate in the RTL models."""
    for model in (base, patched):
        for point in database.points:
            if "~" in point:
                model.points[point] = model.points[point.split("~")[0]]
    missing = sorted(set(database.points) ^ set(base.points))
    if missing or set(base.points) != set(patched.points):
        sys.exit(f"meco_derive.py: the models do not pair up: {missing[:10]}")
    return sorted(database.points)


# REPLACED NETS
class Target:
    """A changed point: the net whose loads move to the new function, and both functions there."""

    def __init__(self, point, unit, new, unit_values):
        self.point = point
        self.new = new
        loads = set(unit.pin_of_point[point])
        nets = sorted({unit.net_of(instance, pin) for instance, pin in loads})
        self.passed = set(nets)
        # Move up through buffers while every load of a net leads to this point only, so that repair buffers
        # (and the hold delay that they carry) stay in the path.
        while True:
            climbed = []
            for net in nets:
                driver = unit.driver.get(net)
                if driver is None or driver[0] == "port" or not is_buffer(unit, driver[0]):
                    continue
                input_net = unit.model.nodes[net][1][0]
                if not set(net_loads(unit.block, net)) <= loads:
                    continue
                if all(load in loads or leads_to(unit, load, loads) for load in net_loads(unit.block, input_net)):
                    climbed.append((net, driver[0]))
            if not climbed:
                break
            for net, buffer in climbed:
                loads = {load for load in loads if unit.net_of(*load) != net} | {(buffer, "A")}
            nets = sorted({unit.net_of(instance, pin) for instance, pin in loads})
            self.passed |= set(nets)
        # Cloned gates whose enables do not meet in one buffer tree keep a net each, all with the old function.
        self.net = nets[0]
        self.passed -= set(nets)
        self.loads = sorted(loads)
        self.old = unit_values[self.net]
        if any(unit_values[net] != self.old for net in nets):
            sys.exit(f"meco_derive.py: the nets of {point} differ: {nets}")
        self.nets = {load: unit.net_of(*load) for load in self.loads}


def is_buffer(unit, instance_name):
    master = unit.block.findInst(instance_name).getMaster().getName()
    cell = unit.cells.get(master)
    return cell is not None and len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == ["A"]


def net_loads(block, net_name):
    net = block.findNet(net_name)
    return [("port", bterm.getName()) for bterm in net.getBTerms()] + [
        (iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms() if iterm.isInputSignal()]


def leads_to(unit, load, loads):
    instance, pin = load
    if instance == "port" or not is_buffer(unit, instance):
        return False
    output = unit.block.findInst(instance).findITerm("Y").getNet()
    return output is not None and all(item in loads or leads_to(unit, item, loads)
                                      for item in net_loads(unit.block, output.getName()))


# CUT POINTS
class Pool:
    """Nets of the unit's logic in the database, found by their simulated function or its complement."""

    def __init__(self, unit, unit_values, mask, excluded):
        self.mask = mask
        self.excluded = excluded
        self.by_value = {}
        self.literals = []
        self.value_of = {}
        for net in sorted(unit.model.nodes, key=lambda name: (len(name), name)):
            if net.startswith("$") or net in excluded:
                continue
            value = unit_values.get(net)
            self.value_of[net] = value
            if value is None or value in (0, mask):
                continue
            self.by_value.setdefault(value, net)
        for value, net in sorted(self.by_value.items(), key=lambda item: (len(item[1]), item[1])):
            self.literals.append((value, net, False))
            self.literals.append((value ^ mask, net, True))

    def complement(self, net):
        value = self.value_of.get(net)
        if value is None:
            return None
        return self.by_value.get(value ^ self.mask)

    def find(self, value):
        if value in self.by_value:
            return self.by_value[value], False
        if value ^ self.mask in self.by_value:
            return self.by_value[value ^ self.mask], True
        return None


class Network:
    """A small network over database nets: nodes are (expression, arguments); an argument is a node or a net."""

    def __init__(self):
        self.nodes = {}
        self.inputs = set()

    def node(self, expression, arguments):
        key = "g%d" % len(self.nodes)
        self.nodes[key] = (expression, arguments)
        return key

    def net(self, name, inverted=False):
        self.inputs.add(name)
        argument = "net:" + name
        return self.node("~a0", [argument]) if inverted else argument


def cone_network(target, patched, patched_values, pool):
    """The patched RTL's logic of the point, cut wherever a net of the database already has its function."""
    network = Network()
    made = {}

    def build(net):
        if net in made:
            return made[net]
        if net in (logic.CONST0, logic.CONST1):
            made[net] = network.node("0" if net == logic.CONST0 else "~0", [])
            return made[net]
        found = pool.find(patched_values[net])
        if found:
            made[net] = network.net(*found)
            return made[net]
        expression, arguments = patched.nodes[net]
        if expression is None:
            sys.exit(f"meco_derive.py: no net of the database carries {net[3:]}")
        made[net] = network.node(expression, [build(argument) for argument in arguments])
        return made[net]

    root = build(patched.points[target.point])
    network.output = root
    return network


def form_network(target, pool, mask):
    """The new function as the old one joined with a product of existing nets: old | C where the change only adds
    ones, old & ~C where it only removes them. The product is grown greedily, at most PRODUCT_NETS nets."""
    old, new = target.old, target.new
    if old & ~new & mask == 0:
        operator, low, high = "a0 | a1", new & ~old & mask, new
    elif new & ~old & mask == 0:
        operator, low, high = "a0 & ~a1", old & ~new & mask, ~new & mask
    else:
        return None
    covering = [literal for literal in pool.literals if literal[0] & low == low]
    product = mask
    chosen = []
    while product & ~high & mask and len(chosen) < PRODUCT_NETS and covering:
        best = min(covering, key=lambda literal: (bin(product & literal[0] & ~high & mask).count("1"),
                                                  bin(literal[0]).count("1"), literal[1], literal[2]))
        if product & best[0] == product:
            break
        product &= best[0]
        chosen.append(best)
    if product & ~high & mask:
        return None
    network = Network()
    term = network.net(*chosen[0][1:])
    for _, net, inverted in chosen[1:]:
        term = network.node("a0 & a1", [term, network.net(net, inverted)])
    network.output = network.node(operator, [network.net(target.net), term])
    return network


def network_counterexample(network, point, unit, patched, work, log):
    model = logic.Model()
    model.nodes = dict(unit.model.nodes)
    model.variables = list(unit.model.variables)
    for key, (expression, arguments) in network.nodes.items():
        model.nodes["patch:" + key] = (expression, [argument[4:] if argument.startswith("net:") else "patch:" + argument
                                                    for argument in arguments])
    output = network.output
    model.points = {point: output[4:] if output.startswith("net:") else "patch:" + output}
    return logic.find_counterexample(patched, model, [point], work, "network", log)


# MAPPING ONTO SPARES
class Spares:
    """Free spare cells by group: a spare is free while its output drives nothing and its inputs are tied."""

    def __init__(self, block, avoid=()):
        self.block = block
        self.cells = {}
        for name in avoid:
            if block.findInst(name) is None or not SPARE_NAME.fullmatch(name):
                sys.exit(f"meco_derive.py: {name}, listed to avoid, is not a spare cell of the database")
        self.ties = {}
        self.used = set()
        to_micron = 1.0 / block.getDbUnitsPerMicron()
        for instance in block.getInsts():
            match = SPARE_NAME.fullmatch(instance.getName())
            if not match:
                continue
            column, row, kind, _ = match.groups()
            group = (int(column), int(row))
            box = instance.getBBox()
            location = ((box.xMin() + box.xMax()) / 2 * to_micron, (box.yMin() + box.yMax()) / 2 * to_micron)
            if kind in ("tielo", "tiehi"):
                self.ties[(group, kind)] = instance.getName()
                continue
            master = instance.getMaster().getName()
            if logic.master_kind(instance.getMaster()) != "logic":
                continue
            output = [iterm for iterm in instance.getITerms() if iterm.isOutputSignal()][0]
            if output.getNet() is not None and len(net_loads(block, output.getNet().getName())):
                continue
            if instance.getName() in avoid:
                continue
            # A spare that an earlier change has wired, even with its output still open, is not free.
            inputs = [iterm.getNet() for iterm in instance.getITerms() if iterm.isInputSignal()]
            if any(net is None or not driven_by_tie(net) for net in inputs):
                continue
            self.cells[instance.getName()] = {"group": group, "master": master, "location": location}

    def masters(self):
        return {cell["master"] for cell in self.cells.values()}

    def per_group(self):
        counts = {}
        for cell in self.cells.values():
            counts.setdefault(cell["master"], {}).setdefault(cell["group"], 0)
            counts[cell["master"]][cell["group"]] += 1
        return {master: max(groups.values()) for master, groups in counts.items()}

    def nearest(self, master, location):
        best = None
        for name, cell in sorted(self.cells.items()):
            if cell["master"] != master or name in self.used:
                continue
            distance = abs(cell["location"][0] - location[0]) + abs(cell["location"][1] - location[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            sys.exit(f"meco_derive.py: no free spare {master} is left")
        self.used.add(best[1])
        return best[1]


def driven_by_tie(net):
    return any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
               for iterm in net.getITerms())


def spare_weights(spares):
    """Each spare costs one, and a kind that a group holds fewer of costs a little more, so that the mapper saves
    cells first and only then the scarce kinds, which would otherwise come from groups further away."""
    per_group = spares.per_group()
    most = max(per_group.values())
    return {master: 1.0 + SCARCITY * (most / count - 1.0) for master, count in per_group.items()}


def spare_liberty(cells, spares, work):
    """A liberty file of the spare masters alone, with the spare weights as areas."""
    weights = spare_weights(spares)
    path = os.path.join(work, "spare_cells.lib")
    masters = sorted(weights)
    with open(path, "w") as handle:
        handle.write(cells[masters[0]]["header"] + "\n")
        for master in masters:
            body = re.sub(r"\barea\s*:\s*[0-9.]+\s*;", "area : %.2f;" % weights[master],
                          cells[master]["body"], count=1)
            handle.write("  cell (%s) {%s}\n" % (master, body))
        handle.write("}\n")
    return path


class Mapped:
    """The mapped patch: cells of spare masters between database nets and the points' new functions."""

    def __init__(self, gates, outputs, weights):
        self.gates = gates          # name to {"master", "inputs": {pin: source}, "output": (pin, net)}
        self.outputs = outputs      # point to source
        self.cost = sum(weights[gate["master"]] for gate in gates.values())

    def describe(self):
        counts = {}
        for gate in self.gates.values():
            counts[gate["master"]] = counts.get(gate["master"], 0) + 1
        return "%d cells, weighted %.1f (%s)" % (len(self.gates), self.cost,
                                                   ", ".join("%s %d" % item for item in sorted(counts.items())))

    def served(self, name):
        """The points whose new function the cell is part of."""
        points = []
        for point, source in sorted(self.outputs.items()):
            pending = [source]
            seen = set()
            while pending:
                current = pending.pop()
                if current == name:
                    points.append(point)
                    break
                if current in self.gates and current not in seen:
                    seen.add(current)
                    pending.extend(self.gates[current]["inputs"].values())
        return points

    def place(self, unit, targets, spares, block, excluded):
        """Picks for each cell the nearest free spare to the pins that it connects, in a fixed order."""
        to_micron = 1.0 / block.getDbUnitsPerMicron()

        def location_of_net(net_name):
            driver = unit.driver.get(net_name)
            if driver is None:
                driver = driver_of(block, net_name)
            if driver[0] == "port":
                box = block.findBTerm(driver[1]).getBBox()
            else:
                box = block.findInst(driver[0]).getBBox()
            return ((box.xMin() + box.xMax()) / 2 * to_micron, (box.yMin() + box.yMax()) / 2 * to_micron)

        def location_of_instance(name):
            box = block.findInst(name).getBBox()
            return ((box.xMin() + box.xMax()) / 2 * to_micron, (box.yMin() + box.yMax()) / 2 * to_micron)

        anchors = {name: [] for name in self.gates}
        neighbours = {name: [] for name in self.gates}
        for name, gate in self.gates.items():
            for source in gate["inputs"].values():
                if source.startswith("net:"):
                    anchors[name].append(location_of_net(source[4:]))
                elif source in self.gates:
                    neighbours[name].append(source)
                    neighbours[source].append(name)
        # A cell that drives a point's loads is drawn to those loads alone, so that its output, an x1 gate's, stays
        # short; the signals it reads come to it through buffers where they spread (buffer_fanout). In run spare-6's
        # trial a gate placed between its inputs and its register drove 24.8 fF against its limit of 23.04 fF.
        for point, source in self.outputs.items():
            if source in self.gates:
                anchors[source].extend(location_of_instance(instance) for instance, _ in targets[point].loads
                                       if instance != "port")
        position = {}
        for name in self.gates:
            points = anchors[name] or [(0.0, 0.0)]
            position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for _ in range(20):
            for name in sorted(self.gates):
                points = anchors[name] + [position[other] for other in neighbours[name]]
                if points:
                    position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.spare = {}
        for name in sorted(self.gates, key=lambda item: (-len(anchors[item]), int(item[1:]))):
            self.spare[name] = spares.nearest(self.gates[name]["master"], position[name])
        self.position = position
        self.location_of_net = location_of_net

        # A signal that buffers copy (the reset tree, repair buffers) is taken from the copy nearest each spare, so
        # that no one copy gathers the patch's loads from far away.
        copies = buffer_copies(unit, excluded)
        for name, gate in sorted(self.gates.items()):
            spare_x, spare_y = spares.cells[self.spare[name]]["location"]
            for pin, source in sorted(gate["inputs"].items()):
                if not source.startswith("net:"):
                    continue

                def distance(net):
                    x, y = location_of_net(net)
                    return (abs(x - spare_x) + abs(y - spare_y), net)

                gate["inputs"][pin] = "net:" + min(copies.get(source[4:], [source[4:]]), key=distance)

    def buffer_fanout(self, spares, report, targets, block):
        """Feeds the spare inputs of each existing net through a tree of spare buffers where they spread.

        The loads that the patch adds to an existing net sit by their own registers, up to 100 um apart, and the net's
        driver was sized for its old loads: in run spare-6's trial such nets read up to 627 ps of slew at the spare
        inputs and one flip-flop output 48.9 fF. A net whose new loads and driver span more than FANOUT_SPAN_UM, or
        that gains more than FANOUT_LOADS loads, gets a buffer at the free spare buffer nearest its driver; a buffer
        whose loads still spread splits them in two halves along the box's longer side, each fed by a buffer nearest
        the half's centre, until every buffer's loads fit. Buffers keep the function, and the proofs that follow see
        them.
        """
        serial = max(int(name[1:]) for name in self.gates) + 1
        inputs = {}
        for name, gate in sorted(self.gates.items(), key=lambda item: int(item[0][1:])):
            for pin, source in sorted(gate["inputs"].items()):
                if source.startswith("net:"):
                    inputs.setdefault(source[4:], []).append((name, pin))

        def location(name):
            return spares.cells[self.spare[name]]["location"]

        def span(points):
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def fits(origin, loads):
            return len(loads) <= FANOUT_LOADS and span([origin] + [location(name) for name, _ in loads]) <= FANOUT_SPAN_UM

        added = []

        def free(master):
            return [(name, cell) for name, cell in sorted(spares.cells.items())
                    if cell["master"] == master and name not in spares.used]

        def add_gate(master, inputs, spare, at):
            nonlocal serial
            name = "g%d" % serial
            serial += 1
            self.gates[name] = {"master": master, "inputs": inputs, "output": ("Y", None)}
            self.spare[name] = spare
            spares.used.add(spare)
            self.position[name] = at
            added.append(name)
            return name

        def add_buffer(source, at):
            """The nearest free spare buffer, or pair of inverting spares in one group, fed from source."""
            best = None
            for name, cell in free(FANOUT_BUFFER):
                distance = abs(cell["location"][0] - at[0]) + abs(cell["location"][1] - at[1])
                if best is None or distance < best[0]:
                    best = (distance, [name])
            groups = {}
            for master in FANOUT_INVERTERS:
                for name, cell in free(master):
                    groups.setdefault(cell["group"], []).append(name)
            for group, names in sorted(groups.items()):
                if len(names) < 2:
                    continue
                pair = names[:2]
                x = sum(spares.cells[name]["location"][0] for name in pair) / 2
                y = sum(spares.cells[name]["location"][1] for name in pair) / 2
                distance = abs(x - at[0]) + abs(y - at[1]) + FANOUT_PAIR_COST_UM
                if best is None or distance < best[0]:
                    best = (distance, pair)
            if best is None:
                sys.exit("meco_derive.py: no free spare buffer or pair of inverting spares is left")
            chosen = best[1]
            if len(chosen) == 1:
                return add_gate(FANOUT_BUFFER, {"A": source}, chosen[0], at)
            first_master = spares.cells[chosen[0]]["master"]
            second_master = spares.cells[chosen[1]]["master"]
            first = add_gate(first_master, dict({"A": source}, **FANOUT_INVERTERS[first_master]), chosen[0], at)
            return add_gate(second_master, dict({"A": first}, **FANOUT_INVERTERS[second_master]), chosen[1], at)

        def toward(origin, centre):
            """A point from origin toward centre, at most FANOUT_STEP_UM away (Manhattan)."""
            distance = abs(centre[0] - origin[0]) + abs(centre[1] - origin[1])
            share = min(1.0, FANOUT_STEP_UM / distance) if distance > 0 else 1.0
            return (origin[0] + share * (centre[0] - origin[0]), origin[1] + share * (centre[1] - origin[1]))

        def centre_of(loads):
            points = [location(name) for name, _ in loads]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        def feed(buffer, loads, depth):
            if depth > 12:
                sys.exit("meco_derive.py: the fan-out tree is over 12 buffers deep")
            if fits(location(buffer), loads):
                for name, pin in loads:
                    self.gates[name]["inputs"][pin] = buffer
                return
            points = [location(name) for name, _ in loads]
            if len(loads) <= FANOUT_LOADS and span(points) <= FANOUT_SPAN_UM / 2:
                # One cluster out of reach: a repeater a span's length toward it.
                feed(add_buffer(buffer, toward(location(buffer), centre_of(loads))), loads, depth + 1)
                return
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            ordered = sorted(loads, key=lambda load: (location(load[0])[axis], load))
            for half in (ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]):
                feed(add_buffer(buffer, toward(location(buffer), centre_of(half))), half, depth + 1)

        for net, loads in sorted(inputs.items()):
            origin = self.location_of_net(net)
            if fits(origin, loads):
                continue
            before = span([origin] + [location(name) for name, _ in loads])
            first = len(added)
            feed(add_buffer("net:" + net, origin), loads, 1)
            report.say(f"fan-out of {net}: {len(loads)} spare inputs over {before:.1f} um, "
                       f"fed through {len(added) - first} spare cells")
        # A cell that drives a point's loads from far away reaches them through repeaters a step apart.
        to_micron = 1.0 / block.getDbUnitsPerMicron()
        for point, source in sorted(self.outputs.items()):
            if source not in self.gates:
                continue
            points = []
            for instance, _ in targets[point].loads:
                if instance == "port":
                    continue
                box = block.findInst(instance).getBBox()
                points.append(((box.xMin() + box.xMax()) / 2 * to_micron, (box.yMin() + box.yMax()) / 2 * to_micron))
            if not points:
                continue
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            current = source
            first = len(added)
            before = span([location(source)] + points)
            while span([location(current)] + points) > FANOUT_SPAN_UM:
                if len(added) - first >= 12:
                    sys.exit(f"meco_derive.py: the repeaters to {point}'s loads are over 12 cells")
                current = add_buffer(current, toward(location(current), centre))
            if current != source:
                self.outputs[point] = current
                report.say(f"output of {point}: loads over {before:.1f} um from its cell, reached through "
                           f"{len(added) - first} spare cells")
        report.say(f"fan-out cells: {len(added)}")

    def write_edits(self, edits, targets, spares):
        net_of_gate = {}
        for name in self.gates:
            current = edits.net_of(self.spare[name], self.gates[name]["output"][0])
            net_of_gate[name] = current or "meco_%s" % self.spare[name]
        # A cell's inputs are joined after the cells that drive them, so that each new net exists first.
        order = []
        placed = set()

        def visit(name):
            if name in placed:
                return
            placed.add(name)
            for source in sorted(self.gates[name]["inputs"].values()):
                if source in self.gates:
                    visit(source)
            order.append(name)

        for name in sorted(self.gates, key=lambda item: int(item[1:])):
            visit(name)
        for name in order:
            gate = self.gates[name]
            spare = self.spare[name]
            cell = spares.cells[spare]
            pin, _ = gate["output"]
            edits.comment(f"{spare} ({gate['master']}) {describe_gate(gate, self.spare)}, "
                          f"for {', '.join(self.served(name))}")
            if edits.net_of(spare, pin) is None:
                edits.new_net(net_of_gate[name])
                edits.connect(spare, pin, net_of_gate[name])
            for input_pin, source in sorted(gate["inputs"].items()):
                current = edits.net_of(spare, input_pin)
                if source == "const:0" and current is not None and edits.driven_by_tie(current, "TIELO"):
                    continue
                edits.disconnect(spare, input_pin, current)
                if source.startswith("net:"):
                    edits.connect(spare, input_pin, source[4:])
                elif source in self.gates:
                    edits.connect(spare, input_pin, net_of_gate[source])
                else:
                    kind = "tielo" if source == "const:0" else "tiehi"
                    edits.connect(spare, input_pin, edits.tie_net(spares.ties[(cell["group"], kind)]))
        for point, source in sorted(self.outputs.items()):
            target = targets[point]
            net = net_of_gate[source] if source in self.gates else source[4:]
            edits.comment(f"{point}: its loads on {', '.join(sorted(set(target.nets.values())))} move to {net}")
            for instance, pin in target.loads:
                edits.disconnect(instance, pin, target.nets[(instance, pin)])
                edits.connect(instance, pin, net)


def describe_gate(gate, spare_of):
    parts = []
    for pin, source in sorted(gate["inputs"].items()):
        parts.append("%s=%s" % (pin, spare_of.get(source, source[4:] if source.startswith("net:") else source)))
    return " ".join(parts)


def buffer_copies(unit, excluded):
    """Nets of the unit's logic grouped by the net that their buffer chain starts from."""
    groups = {}
    for net, (expression, arguments) in unit.model.nodes.items():
        if net.startswith("$") or net in excluded:
            continue
        root = net
        while True:
            expression, arguments = unit.model.nodes[root]
            if expression != "a0" or arguments[0].startswith("$"):
                break
            root = arguments[0]
        groups.setdefault(root, []).append(net)
    return {net: sorted(group) for group in groups.values() for net in group}


def driver_of(block, net_name):
    net = block.findNet(net_name)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return (iterm.getInst().getName(), iterm.getMTerm().getName())
    return ("port", net.getBTerms()[0].getName())


def map_network(networks, library, spares, cells, pool, work, tag, log):
    """Maps every point's network at once with ABC onto the spare masters and reads the cells back."""
    inputs = sorted(set().union(*(network.inputs for network in networks.values())))
    input_index = {net: index for index, net in enumerate(inputs)}
    points = sorted(networks)
    source = os.path.join(work, f"patch_{tag}.v")
    with open(source, "w") as handle:
        ports = ["i%d" % index for index in range(len(inputs))] + ["o%d" % index for index in range(len(points))]
        handle.write("module patch (%s);\n" % ", ".join(ports))
        for index in range(len(inputs)):
            handle.write(f"  input i{index};\n")
        for index, point in enumerate(points):
            network = networks[point]
            handle.write(f"  output o{index};\n")

            def name(argument):
                return "i%d" % input_index[argument[4:]] if argument.startswith("net:") else "p%d_%s" % (index, argument)

            for key, (expression, arguments) in network.nodes.items():
                text = expression
                for position in reversed(range(len(arguments))):
                    text = re.sub(r"\ba%d\b" % position, name(arguments[position]), text)
                handle.write(f"  wire p{index}_{key} = {text};\n")
            handle.write(f"  assign o{index} = {name(network.output)};\n")
        handle.write("endmodule\n")
    netlist = os.path.join(work, f"patch_{tag}.json")
    script = (f"read_verilog {source}; synth -flatten -top patch -noabc; abc -liberty {library}; "
              f"opt_clean -purge; write_json {netlist}")
    logic.run(["yosys", "-q", "-l", os.path.join(work, f"patch_{tag}.log"), "-p", script], log)
    with open(netlist) as handle:
        module = json.load(handle)["modules"]["patch"]
    source_of_bit = {}
    for index, net in enumerate(inputs):
        source_of_bit[module["ports"]["i%d" % index]["bits"][0]] = "net:" + net
    gates = {}
    masters = spares.masters()
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] not in masters:
            sys.exit(f"meco_derive.py: the mapper used {cell['type']}, which is not a spare")
        pin = next(iter(cells[cell["type"]]["outputs"]))
        source_of_bit[cell["connections"][pin][0]] = "g%d" % len(gates)
        gates["g%d" % len(gates)] = {"master": cell["type"], "connections": cell["connections"],
                                     "output": (pin, cell["connections"][pin][0])}
    source_of_bit["0"] = "const:0"
    source_of_bit["1"] = "const:1"
    for gate in gates.values():
        gate["inputs"] = {pin: source_of_bit[bits[0]] for pin, bits in gate["connections"].items()
                          if pin in cells[gate["master"]]["inputs"]}
    outputs = {point: source_of_bit[module["ports"]["o%d" % index]["bits"][0]]
               for index, point in enumerate(points)}

    # The mapper sees each net alone, so it inverts a net whose complement the database already has.
    replaced = {}
    for name, gate in sorted(gates.items(), key=lambda item: int(item[0][1:])):
        source = gate["inputs"][cells[gate["master"]]["inputs"][0]] if len(gate["inputs"]) == 1 else None
        function = re.sub(r"[() ]", "", cells[gate["master"]]["outputs"][gate["output"][0]])
        if source and source.startswith("net:") and function == "~A":
            complement = pool.complement(source[4:])
            if complement:
                replaced[name] = "net:" + complement
    for name in replaced:
        del gates[name]
    for gate in gates.values():
        gate["inputs"] = {pin: replaced.get(source, source) for pin, source in gate["inputs"].items()}
    outputs = {point: replaced.get(source, source) for point, source in outputs.items()}
    constant = sorted(point for point, source in outputs.items() if source.startswith("const:"))
    if constant:
        sys.exit(f"meco_derive.py: the new function of {constant[0]} is a constant, which the edits do not handle")
    return Mapped(gates, outputs, spare_weights(spares))


# EDITS
class Edits:
    """Database edits, kept in order, with the nets whose pin lists they change."""

    def __init__(self, block):
        self.block = block
        self.lines = []
        self.changed = set()
        self.created = []
        self.constant = {}
        self.state = {}

    def net_of(self, instance, pin):
        if (instance, pin) in self.state:
            return self.state[(instance, pin)]
        net = self.block.findInst(instance).findITerm(pin).getNet()
        return net.getName() if net else None

    def driven_by_tie(self, net_name, prefix):
        driver = driver_of(self.block, net_name)
        return driver[0] != "port" and self.block.findInst(driver[0]).getMaster().getName().startswith(prefix)

    def tie_net(self, tie_instance):
        net = self.block.findInst(tie_instance).findITerm("H" if "tiehi" in tie_instance else "L").getNet()
        if net is not None:
            return net.getName()
        name = "meco_" + tie_instance
        if name not in self.created:
            self.new_net(name)
            self.connect(tie_instance, "H", name)
            self.constant[name] = logic.CONST1
        return name

    def comment(self, text):
        self.lines.append("")
        self.lines.append("# " + text)

    def new_net(self, name):
        if self.block.findNet(name) is not None:
            sys.exit(f"meco_derive.py: net {name} exists already")
        self.created.append(name)
        self.lines.append("meco_net {%s}" % name)

    def connect(self, instance, pin, net):
        self.state[(instance, pin)] = net
        self.changed.add(net)
        self.lines.append("meco_connect {%s} %s {%s}" % (instance, pin, net))

    def disconnect(self, instance, pin, net):
        if net is None:
            return
        self.state[(instance, pin)] = None
        self.changed.add(net)
        self.lines.append("meco_disconnect {%s} %s {%s}" % (instance, pin, net))

    def write(self, path, report, patch, choice, spares):
        counts = {}
        for gate in patch.gates.values():
            counts[gate["master"]] = counts.get(gate["master"], 0) + 1
        changed = sorted(self.changed)
        with open(path, "w") as handle:
            handle.write("# SUMMARY\n")
            handle.write(f"# Spare cells used: {len(patch.gates)} ({choice} mapping)\n")
            for master, count in sorted(counts.items()):
                handle.write(f"#   {master} {count}\n")
            handle.write(f"# Nets whose pin list changes: {len(changed)}\n")
            for net in changed:
                handle.write(f"#   {net}\n")
            handle.write("\n".join(self.lines) + "\n")
        report.say(f"spare cells used: {len(patch.gates)}")
        for master, count in sorted(counts.items()):
            report.say(f"  {master} {count}")
        report.say("spare, wanted at (um), placed at (um), distance (um):")
        for name in sorted(patch.gates, key=lambda item: int(item[1:])):
            x, y = patch.position[name]
            spare_x, spare_y = spares.cells[patch.spare[name]]["location"]
            report.say(f"  {patch.spare[name]:24s} ({x:6.1f}, {y:6.1f}) ({spare_x:6.1f}, {spare_y:6.1f}) "
                       f"{abs(spare_x - x) + abs(spare_y - y):5.1f}")
        groups = {spares.cells[spare]["group"] for spare in patch.spare.values()}
        report.say(f"spare groups used: {len(groups)}")
        report.say(f"nets whose pin list changes: {len(changed)}")
        for net in changed:
            report.say(f"  {net}")


# CHECK BEFORE WRITING
def check_edits(unit, patched, points, edits, cells, work, log, report):
    """Applies the edits to the database model and proves every point against the patched RTL."""
    model = logic.Model()
    model.nodes = dict(unit.model.nodes)
    model.variables = list(unit.model.variables)
    model.points = dict(unit.model.points)
    for net, constant in edits.constant.items():
        model.nodes[net] = ("a0", [constant])
    pins_of_instance = {}
    for (instance, pin), net in edits.state.items():
        pins_of_instance.setdefault(instance, {})[pin] = net

    # Logic cells whose pins moved get their functions again, with the new nets.
    for instance, pins in sorted(pins_of_instance.items()):
        master = unit.block.findInst(instance).getMaster().getName()
        if master not in cells:
            continue
        cell = cells[master]
        arguments = [pins.get(pin, unit.net_of(instance, pin)) for pin in cell["inputs"]]
        for pin, function in cell["outputs"].items():
            output = pins.get(pin, unit.net_of(instance, pin))
            if output is None:
                continue
            expression = function
            for index, input_pin in enumerate(cell["inputs"]):
                expression = re.sub(r"\b%s\b" % input_pin, "a%d" % index, expression)
            model.nodes[output] = (expression, arguments)
    for net in sorted({net for _, arguments in model.nodes.values() for net in arguments} - set(model.nodes)):
        trace_into(unit, model, net)

    # Registers and gates whose pins moved.
    for (instance, pin), net in edits.state.items():
        point = unit.point_of_pin.get((instance, pin))
        if point is None:
            continue
        if net is None:
            sys.exit(f"meco_derive.py: the edits leave {instance}/{pin} open")
        old = unit.net_of(instance, pin)
        for key in [key for key in model.points if key == point or key.startswith(point + "~")]:
            if model.points[key] == old:
                model.points[key] = net
    if not logic.prove_equal(patched, model, points, work, "edited_against_patched", log):
        sys.exit("meco_derive.py: the edited database model is not equivalent to the patched RTL")
    report.say(f"proved: the edited database model equals the patched RTL at all {len(points)} points")


def trace_into(unit, model, net):
    saved = unit.model
    unit.model = model
    pending = [net]
    while pending:
        name = pending.pop()
        if name not in model.nodes:
            pending.extend(unit.trace(name))
    unit.model = saved


if __name__ == "__main__":
    main()

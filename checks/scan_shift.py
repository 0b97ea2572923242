#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "checks/scan_shift_tb.sv"
ICG_MODEL = ROOT / "checks/icg_model.v"
SRAM_MODEL = ROOT / "checks/fakeram_model.v"
TOP = "compositor"
CLOCK_PORTS = ("clk_core", "clk_noc")
RESET_PORTS = ("rst_core_n", "rst_noc_n")
SCAN_CHAINS = 16
MODEL_SECONDS = 120
BUILD_SECONDS = 900
RUN_SECONDS = 300
BUILD_JOBS = 3

# Cell classes by master name
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
NON_SCAN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FIRST_STAGE = re.compile(r"(^|/)stage1(\[\d+\])*\$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)\w*$")
ICG_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

# The runs start every flop and SRAM word at zero, at one and at random values. Verilator has two states, so an unknown
# is never seen directly. A scan_out bit that follows state from before the load differs from the pattern in the zeros
# or the ones run, and the random run covers bits mixed from several such states.
RUNS = (("zeros", 0), ("ones", 1), ("random", 2))

CHAIN_LINE = re.compile(r"^CHAIN (\d+) edges=(\d+) compared=(\d+) mismatches=(\d+) first_edge=(-?\d+) "
                        r"expected=(\d) seen=(\d) unloaded_ones=(\d+)$")


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> direction
        self.instances = {}      # name -> (master, {pin: net})
        self.alias = {}          # net -> net it is assigned from


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    modules = []
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 6):position + 4])
            raise CheckError(f"{path}: expected '{expected}' at '{context}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def range_bounds():
        if peek() != "[":
            return None, None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def net_expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(net_expression())
                if take() == "}":
                    return bits
        if peek() == ")":
            return []
        name = take()
        if re.match(r"^\d+'", name):
            return [name]
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                raise CheckError(f"{path}: part select of {name} is not supported")
            take("]")
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        take("module")
        module = take()
        modules.append(module)
        if peek() == "(":
            while take() != ")":
                pass
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb = range_bounds()
                while True:
                    name = take()
                    if keyword != "wire":
                        for bit in bit_names(name, msb, lsb):
                            netlist.ports[bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = net_expression()
                take("=")
                source = net_expression()
                take(";")
                if len(target) != 1 or len(source) != 1:
                    raise CheckError(f"{path}: only single-bit assignments are supported")
                netlist.alias[target[0]] = source[0]
            else:
                name = take()
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = net_expression()
                    take(")")
                    connections[pin] = bits[0] if len(bits) == 1 else (bits or None)
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[name] = (keyword, connections)
        take("endmodule")

    if modules != [TOP]:
        raise CheckError(f"{path}: expected the flat module {TOP}, found {', '.join(modules) or 'none'}")
    return netlist


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
def liberty_files(folder):
    files = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_TT_nldm_[0-9]*.lib*"))
    if not files:
        raise CheckError(f"no ASAP7 TT Liberty files in {folder}")
    return files


def module_ports(text):
    ports = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, flags=re.DOTALL | re.MULTILINE):
        ports[module] = dict((name, direction) for direction, name in
                             re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                                        body, flags=re.MULTILINE))
    return ports


def cell_models(netlist, liberty, build):
    # Liberty functions
    script = build / "cell_models.ys"
    liberty_models = build / "liberty_models.v"
    lines = [f"read_liberty -ignore_miss_func {name}" for name in liberty_files(liberty)]
    lines.append(f"write_verilog -noattr {liberty_models}")
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                                timeout=MODEL_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {MODEL_SECONDS} s on the Liberty files")
    (build / "cell_models.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not liberty_models.is_file():
        raise CheckError(f"yosys could not read the Liberty files (exit {result.returncode})")
    text = liberty_models.read_text()
    bodies = {name: body for name, body in
              ((match.group(1), match.group(0)) for match in
               re.finditer(r"^module\s+(\w+)\b.*?^endmodule\n", text, flags=re.DOTALL | re.MULTILINE))}
    directions = module_ports(text)
    own = ICG_MODEL.read_text() + SRAM_MODEL.read_text()
    directions.update(module_ports_ansi(own))

    # Masters in use
    masters = collections.defaultdict(set)
    for master, connections in netlist.instances.values():
        masters[master].update(connections)
    kept = []
    for master in sorted(masters):
        if master in ("ICGx1_ASAP7_75t_L", "fakeram_256x128"):
            continue
        if CLOCK_GATE.match(master) and masters[master] <= set(ICG_PINS):
            # Read_liberty skips the clock gates. Every size has the function of the project's model.
            kept.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                        f"  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                        f"endmodule\n")
            directions[master] = dict(ICG_PINS)
        elif master in bodies:
            kept.append(bodies[master])
        elif PHYSICAL.match(master) and not masters[master]:
            kept.append(f"module {master};\nendmodule\n")
            directions[master] = {}
        else:
            raise CheckError(f"no function model for {master}")
    models = build / "cell_models.v"
    models.write_text("".join(kept))

    for master, pins in masters.items():
        unknown = pins - set(directions.get(master, {}))
        if unknown:
            raise CheckError(f"{master} has no pin {', '.join(sorted(unknown))} in its model")
    return [models, ICG_MODEL, SRAM_MODEL], directions


def module_ports_ansi(text):
    ports = {}
    for module, header in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, flags=re.DOTALL | re.MULTILINE):
        ports[module] = dict((name, direction) for direction, name in
                             re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
    return ports


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (master, connections) in netlist.instances.items():
            pins = directions[master]
            for pin, net in connections.items():
                if net is None or isinstance(net, list):
                    continue
                net = self.canonical(net)
                if pins[pin] == "output":
                    if net in self.driver:
                        other = self.driver[net]
                        raise CheckError(f"net {plain(net)} has two drivers, {plain(other[0])} and {plain(name)}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = collections.defaultdict(list)
        for target in netlist.alias:
            if netlist.ports.get(target) == "output":
                self.outputs[self.canonical(target)].append(target)
        for port, direction in netlist.ports.items():
            if direction == "output" and port not in netlist.alias:
                self.outputs[port].append(port)

    def canonical(self, net):
        seen = set()
        while net in self.netlist.alias:
            if net in seen:
                raise CheckError(f"assignment loop at {plain(net)}")
            seen.add(net)
            net = self.netlist.alias[net]
        return net

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None or isinstance(net, list) else self.canonical(net)

    def output_net(self, instance):
        for pin, net in self.netlist.instances[instance][1].items():
            if net is not None and not isinstance(net, list) and self.driver.get(self.canonical(net)) == (instance, pin):
                return self.canonical(net)
        return None

    def fanout(self, net):
        """Endpoints behind buffers and inverters, as (instance or port, pin, inversions, cells passed)."""
        endpoints = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            current, inversions, cells = frontier.pop()
            for port in self.outputs.get(current, []):
                endpoints.append((port, None, inversions, cells))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                through = BUFFER.match(master) or INVERTER.match(master)
                if through:
                    next_net = self.output_net(instance)
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        frontier.append((next_net, inversions + (1 if INVERTER.match(master) else 0), cells + 1))
                else:
                    endpoints.append((instance, pin, inversions, cells))
        return endpoints

    def clock_source(self, net, cache):
        """The clock port behind a clock pin and the inversions on the way, or None and the blocking driver."""
        path = []
        inversions = 0
        result = None
        while result is None:
            if net in cache:
                port, parity, blocker = cache[net]
                result = (port, (parity + inversions) % 2 if port else 0, blocker)
                break
            path.append((net, inversions))
            if self.netlist.ports.get(net) == "input":
                result = (net, inversions % 2, None)
                break
            driver = self.driver.get(net)
            if driver is None:
                result = (None, 0, f"net {plain(net)} has no driver")
                break
            instance, pin = driver
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                net = self.pin_net(instance, "A")
                inversions += 1
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                result = (None, 0, f"net {plain(net)} is driven by {plain(instance)} ({master})")
                break
            if net is None:
                result = (None, 0, f"{plain(instance)} ({master}) has no input")
        port, parity, blocker = result
        for step_net, step_inversions in path:
            cache[step_net] = (port, (parity - step_inversions) % 2 if port else 0, blocker)
        return cache[path[0][0]] if path else result


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0     # inverters on the scan path, flops not counted
        self.cells = 0          # buffers and inverters on the scan path
        self.clocks = collections.Counter()

    @property
    def inverting(self):
        return (len(self.flops) + self.inversions) % 2 == 1


def trace_chains(graph, chain_count):
    scan_flops = {name for name, (master, _) in graph.netlist.instances.items() if SCAN_FLOP.match(master)}
    owner = {}
    chains = []
    clock_cache = {}

    def scan_input(instance, pin):
        return SCAN_FLOP.match(graph.master(instance)) is not None and pin == "SI"

    for index in range(chain_count):
        chain = Chain(index)
        start = f"scan_in[{index}]"
        if graph.netlist.ports.get(start) != "input":
            raise CheckError(f"chain {index}: no input port {start}")
        net = graph.canonical(start)
        previous = start
        while True:
            endpoints = [endpoint for endpoint in graph.fanout(net)
                         if endpoint[1] is None and endpoint[0].startswith("scan_out[")
                         or endpoint[1] is not None and scan_input(endpoint[0], endpoint[1])]
            if not endpoints:
                raise CheckError(f"chain {index} broken after {len(chain.flops)} flops: {plain(previous)} reaches "
                                 f"no scan input and no scan_out")
            if len(endpoints) > 1:
                names = ", ".join(plain(endpoint[0]) for endpoint in endpoints[:3])
                raise CheckError(f"chain {index} forks after {plain(previous)} into {names}")
            target, pin, inversions, cells = endpoints[0]
            chain.inversions += inversions
            chain.cells += cells
            if pin is None:
                if target != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} reaches {target} instead of scan_out[{index}] after "
                                     f"{len(chain.flops)} flops")
                break
            if target in owner:
                raise CheckError(f"chain {index} reaches {plain(target)} a second time, after chain "
                                 f"{owner[target]} took it")
            owner[target] = index
            chain.flops.append(target)

            edge = SCAN_FLOP.match(graph.master(target)).group(1)
            clock_net = graph.pin_net(target, "CLK")
            if clock_net is None:
                raise CheckError(f"chain {index}: {plain(target)} has no clock")
            port, parity, blocker = graph.clock_source(clock_net, clock_cache)
            if port not in CLOCK_PORTS:
                raise CheckError(f"chain {index}: the clock of {plain(target)} comes from no clock port ({blocker})"
                                 if port is None else
                                 f"chain {index}: {plain(target)} is clocked by the port {port}")
            rising = (edge == "H") != (parity == 1)
            chain.clocks[(port, "rise" if rising else "fall")] += 1

            previous = target
            net = graph.pin_net(target, "QN")
            if net is None:
                raise CheckError(f"chain {index} broken at {plain(target)}, whose QN is open")
        if len(chain.clocks) > 1:
            counts = ", ".join(f"{count} on {clock} {edge}" for (clock, edge), count in chain.clocks.most_common())
            raise CheckError(f"chain {index} mixes clocks ({counts})")
        if not chain.flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append(chain)

    unchained = sorted(scan_flops - set(owner))
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are in no chain, {plain(unchained[0])} first")
    return chains


def check_first_stages(graph, chains):
    """A synchronizer first stage must be followed in its chain by the stage it feeds, so it drives nothing else."""
    count = 0
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            if not FIRST_STAGE.search(plain(flop)):
                continue
            count += 1
            if position == len(chain.flops) - 1:
                raise CheckError(f"chain {chain.index} ends on the synchronizer first stage {plain(flop)}")
            following = chain.flops[position + 1]
            fed = [instance for instance, pin, _, _ in graph.fanout(graph.pin_net(flop, "QN")) if pin == "D"]
            if fed != [following]:
                names = ", ".join(plain(instance) for instance in fed[:3]) or "nothing"
                raise CheckError(f"chain {chain.index}: the synchronizer first stage {plain(flop)} is followed by "
                                 f"{plain(following)}, but its QN feeds {names}")
    return count


def reset_loads(graph):
    lines = []
    synchronous = True
    for port in RESET_PORTS:
        if graph.netlist.ports.get(port) != "input":
            raise CheckError(f"no input port {port}")
        loads = [endpoint for endpoint in graph.fanout(graph.canonical(port))
                 if endpoint[1] is not None]
        data_pins = [instance for instance, pin, _, _ in loads
                     if SCAN_FLOP.match(graph.master(instance)) and pin == "D"]
        if len(data_pins) != len(loads) or not loads:
            synchronous = False
            others = [f"{plain(instance)}/{pin}" for instance, pin, _, _ in loads
                      if not (SCAN_FLOP.match(graph.master(instance)) and pin == "D")]
            lines.append(f"{port}: reaches {len(loads)} pins, not only flop data inputs "
                         f"({', '.join(others[:3]) or 'none'})")
        else:
            lines.append(f"{port}: reaches only the D pin of {', '.join(plain(name) for name in data_pins[:4])}")
    return synchronous, lines


# SIMULATION
def write_chain_table(chains, cycles, path):
    count = len(chains)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int SHIFT_EDGES = {cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
        "localparam bit INVERTING [CHAINS] = '{" + ", ".join(str(int(chain.inverting)) for chain in chains) + "};",
    ]
    clocks = [next(iter(chain.clocks)) for chain in chains]
    lines.append("localparam bit NOC_CLOCK [CHAINS] = '{"
                 + ", ".join(str(int(clock == "clk_noc")) for clock, _ in clocks) + "};")
    lines.append("localparam bit FALLING [CHAINS] = '{"
                 + ", ".join(str(int(edge == "fall")) for _, edge in clocks) + "};")
    path.write_text("\n".join(lines) + "\n")


def build_simulator(sources, netlist_path, build):
    binary = build / "obj" / "scan_shift_sim"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "--threads", "1",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-LATCH", "-Wno-COMBDLY", "--top-module", "scan_shift_tb", "-I" + str(build),
               "-Mdir", str(build / "obj"), "-o", "scan_shift_sim"]
    command += [str(name) for name in sources] + [str(netlist_path), str(HARNESS)]
    environment = dict(os.environ, MAKEFLAGS=f"-j{BUILD_JOBS}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"verilator ran past {BUILD_SECONDS} s")
    (build / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error:" in line]
        raise CheckError(f"verilator failed ({errors[0] if errors else 'exit ' + str(result.returncode)})")
    return binary


def run_simulator(binary, name, reset_mode, reset_level, seed, chains, build):
    command = [str(binary), f"+verilator+rand+reset+{reset_mode}", f"+verilator+seed+{seed}",
               f"+reset_level={reset_level}", f"+seed={seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} run: the simulation ran past {RUN_SECONDS} s")
    log = result.stdout + result.stderr
    (build / f"run_{name}.log").write_text(" ".join(command) + "\n" + log)
    lines = log.splitlines()
    if result.returncode != 0 or "HARNESS DONE" not in lines:
        errors = [line for line in lines if "error" in line.lower() or "fatal" in line.lower()]
        raise CheckError(f"{name} run: the simulation stopped ({errors[0] if errors else 'exit ' + str(result.returncode)})")

    results = {}
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            results[int(match.group(1))] = [int(field) for field in match.groups()[1:]]
    if sorted(results) != list(range(len(chains))):
        raise CheckError(f"{name} run: the log holds {len(results)} chain results for {len(chains)} chains")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist of the compositor")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        netlist_path = pathlib.Path(arguments.netlist).resolve()
        if not netlist_path.is_file():
            raise CheckError(f"{arguments.netlist}: no such file")
        print(f"netlist: {netlist_path}")
        netlist = read_netlist(netlist_path)
        sources, directions = cell_models(netlist, arguments.liberty, build)
        graph = Graph(netlist, directions)

        # Chains
        for bus in ("scan_in", "scan_out"):
            width = sum(1 for port in netlist.ports if port.startswith(bus + "["))
            if width != SCAN_CHAINS:
                raise CheckError(f"{bus} has {width} bits for {SCAN_CHAINS} chains")
        chains = trace_chains(graph, SCAN_CHAINS)
        for chain in chains:
            clock, edge = next(iter(chain.clocks))
            print(f"chain {chain.index:2d}: {len(chain.flops):4d} flops, {chain.cells:3d} buffers and inverters, "
                  f"{'inverting' if chain.inverting else 'non-inverting'}, {clock} {edge}, "
                  f"{plain(chain.flops[0])} to {plain(chain.flops[-1])}")
        first_stages = check_first_stages(graph, chains)
        print(f"synchronizer first stages: {first_stages}, each followed in its chain by the stage it feeds")
        others = sum(1 for master, _ in netlist.instances.values() if NON_SCAN_SEQUENTIAL.match(master))
        print(f"sequential cells outside the chains: {others}")

        # Resets
        synchronous, lines = reset_loads(graph)
        for line in lines:
            print(line)
        if synchronous:
            print("resets: synchronous only, so the shift does not depend on them. They are held deasserted (1), "
                  "and asserted (0) in the random run.")
        else:
            print("resets: held deasserted (1) in every run")

        # Simulation
        longest = max(len(chain.flops) for chain in chains)
        edges = 2 * longest + 1
        write_chain_table(chains, edges, build / "scan_shift_chains.svh")
        binary = build_simulator(sources, netlist_path, build)
        print(f"simulator built after {time.monotonic() - started:.0f} s")
        failures = []
        for name, mode in RUNS:
            reset_level = 0 if name == "random" and synchronous else 1
            results = run_simulator(binary, name, mode, reset_level, arguments.seed, chains, build)
            for index, (chain_edges, compared, mismatches, first, expected, seen, _) in sorted(results.items()):
                length = len(chains[index].flops)
                if chain_edges != edges or compared != edges - length + 1:
                    raise CheckError(f"{name} run: chain {index} compared {compared} bits in {chain_edges} edges, "
                                     f"expected {edges - length + 1} in {edges}")
                if mismatches:
                    failures.append((index, name, mismatches, compared, first, expected, seen))
            unloaded = sum(len(chain.flops) - 1 for chain in chains)
            print(f"{name} run: {len(results)} chains, {edges} shift edges, resets at {reset_level}, "
                  f"{sum(result[6] for result in results.values())} ones in the {unloaded} bits of initial state "
                  f"unloaded, {sum(result[2] for result in results.values())} mismatches")
    except (CheckError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        sys.exit(1)

    elapsed = time.monotonic() - started
    if failures:
        index, name, mismatches, compared, first, expected, seen = failures[0]
        failing = len({failure[0] for failure in failures})
        print(f"SCAN-SHIFT FAIL: chain {index} mismatch in {mismatches} of {compared} bits ({name} run), first at "
              f"shift edge {first}, expected {expected}, seen {seen}, {failing} of {len(chains)} chains failing")
        sys.exit(1)
    lengths = " ".join(str(len(chain.flops)) for chain in chains)
    print(f"SCAN-SHIFT PASS: {len(chains)} chains, lengths {lengths}, {edges} shift cycles per chain in "
          f"{len(RUNS)} runs, {elapsed:.0f} s")


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import pending_row
    sys.exit(pending_row.run(main, "scan-shift", "SCAN-SHIFT"))

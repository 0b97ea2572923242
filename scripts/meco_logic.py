import gzip
import json
import os
import random
import re
import subprocess


CONST0 = "$0"
CONST1 = "$1"


# LIBERTY FUNCTIONS
def read_liberty_cells(paths, wanted):
    """Input pins and output functions (Python and Verilog syntax alike) of each wanted cell, with its text."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = cell_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            cells[name] = {
                "header": text[:re.search(r"\n\s*cell\s*\(", text).start()],
                "inputs": [pin for pin, (direction, _) in pins.items() if direction == "input"],
                "outputs": {pin: liberty_expression(function) for pin, (direction, function) in pins.items()
                            if direction == "output" and function},
                "body": body,
            }
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def liberty_expression(function):
    if function is None:
        return None
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# MODEL
class Model:
    """A network between register boundaries. nodes maps a net to (expression over a0, a1, ..., argument nets);
    a variable (register state or input port) is a net without expression. points maps the next state of each
    register, the enable of each clock gate and each combinational output port to its net."""

    def __init__(self):
        self.nodes = {CONST0: ("0", []), CONST1: ("~0", [])}
        self.variables = []
        self.points = {}

    def variable(self, name):
        net = "$v:" + name
        if net not in self.nodes:
            self.nodes[net] = (None, [])
            self.variables.append(name)
        return net

    def order(self, roots):
        """Nets in the cones of roots, each after its arguments."""
        seen = set()
        order = []
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                for argument in self.nodes[net][1]:
                    if argument not in seen:
                        stack.append((argument, False))
        return order

    def simulate(self, values, width, roots=None):
        mask = (1 << width) - 1
        result = {}
        for net in self.order(roots if roots is not None else list(self.nodes)):
            expression, arguments = self.nodes[net]
            if expression is None:
                result[net] = values[net[3:]]
                continue
            scope = {"a%d" % index: result[argument] for index, argument in enumerate(arguments)}
            result[net] = eval(expression, {}, scope) & mask
        return result


def random_values(names, width, seed):
    generator = random.Random(seed)
    return {name: generator.getrandbits(width) for name in sorted(names)}


# MODEL OF THE RTL
def rtl_model(rtl_files, top, seq_liberty, known, work, tag, log):
    """Synthesises the unit alone as the flow does before mapping and reads its registers and gates."""
    script = os.path.join(work, tag + ".ys")
    netlist = os.path.join(work, tag + ".json")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {seq_liberty}\n")
        handle.write("read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
                     f"--top {top} {' '.join(rtl_files)}\n")
        handle.write("setattr -unset init\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("memory_collect\nmemory_map\nopt_clean\n")
        handle.write(f"synth -flatten -top {top} -noabc\n")
        # Registers take the names of the wires that they drive, as in the flow, before anything rebuilds them.
        handle.write("rename -wire\nopt\ntechmap\nopt -fast\n")
        handle.write("abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(work, tag + ".log"), "-s", script], log)
    with open(netlist) as handle:
        module = json.load(handle)["modules"][top]

    # Each bit gets every name that the netlist gives it; ports come first.
    aliases = {}
    ports = module["ports"]
    for name, entry in sorted(module["netnames"].items(), key=lambda item: (item[0] not in ports, item[0])):
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else "%s[%d]" % (name, index + entry.get("offset", 0))
            aliases.setdefault(bit, []).append(label)

    model = Model()

    def net(bit):
        if bit in ("0", "x", "z"):
            return CONST0
        if bit == "1":
            return CONST1
        return "r%d" % bit

    for name, entry in ports.items():
        if entry["direction"] != "input":
            continue
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else "%s[%d]" % (name, index)
            model.nodes[net(bit)] = ("a0", [model.variable("port:" + label)])

    gates = {
        "$_NOT_": ("~a0", "A"), "$_AND_": ("a0 & a1", "AB"), "$_NAND_": ("~(a0 & a1)", "AB"),
        "$_OR_": ("a0 | a1", "AB"), "$_NOR_": ("~(a0 | a1)", "AB"), "$_XOR_": ("a0 ^ a1", "AB"),
        "$_XNOR_": ("~(a0 ^ a1)", "AB"), "$_ANDNOT_": ("a0 & ~a1", "AB"), "$_ORNOT_": ("a0 | ~a1", "AB"),
        "$_MUX_": ("(a0 & ~a2) | (a1 & a2)", "ABS"), "$_BUF_": ("a0", "A"),
    }
    registers = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in gates:
            expression, inputs = gates[kind]
            model.nodes[net(pins["Y"][0])] = (expression, [net(pins[pin][0]) for pin in inputs])
        elif kind.startswith("$_") and "DFF" in kind:
            registers[cell_name] = cell
        elif kind.startswith("ICG"):
            model.points["gate:" + re.sub(r"\.u_icg$", "", cell_name)] = net(pins["ENA"][0])
        elif kind != "$scopeinfo":
            raise RuntimeError(f"rtl_model: cell {cell_name} of type {kind} is not understood")

    for cell_name, cell in sorted(registers.items()):
        pins = cell["connections"]
        q_bit = pins["Q"][0]
        names = ([] if cell["hide_name"] else [re.sub(r"\$.*$", "", cell_name)]) + aliases.get(q_bit, [])
        if not names:
            raise RuntimeError(f"rtl_model: register {cell_name} drives no named wire")
        # The flow names a register after one of the wires that it drives; the database's names pick which.
        known_names = [name for name in names if name in known]
        name = known_names[0] if known_names else names[0]
        state = model.variable("reg:" + name)
        model.nodes[net(q_bit)] = ("a0", [state])
        model.points["reg:" + name] = next_state(model, cell["type"], pins, net, net(q_bit), cell_name)

    for name, entry in ports.items():
        if entry["direction"] != "output":
            continue
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else "%s[%d]" % (name, index)
            expression, arguments = model.nodes[net(bit)]
            if expression == "a0" and arguments[0].startswith("$v:reg:"):
                continue
            model.points["port:" + label] = net(bit)
    return model


def next_state(model, kind, pins, net, q_net, cell_name):
    """Yosys fine-grained flip-flops: $_DFF_P_, $_DFFE_PP_, $_SDFF_PPv_, $_SDFFE_PPvP_ and $_SDFFCE_PPvP_."""
    match = re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_(\w+)_", kind)
    if not match or not set(match.group(2)) <= set("P01"):
        raise RuntimeError(f"rtl_model: register {cell_name} of type {kind} is not understood")
    family, polarity = match.groups()
    data = net(pins["D"][0])
    if family == "DFF":
        return data
    enable = net(pins["E"][0]) if "E" in pins else None
    reset = net(pins["R"][0]) if "R" in pins else None
    value = CONST1 if family.startswith("SDFF") and polarity[2] == "1" else CONST0
    result = data
    if family == "DFFE":
        result = add_node(model, "(a0 & a1) | (a2 & ~a1)", [data, enable, q_net])
    elif family == "SDFF":
        result = add_node(model, "(a0 & ~a1) | (a2 & a1)", [data, reset, value])
    elif family == "SDFFE":
        held = add_node(model, "(a0 & a1) | (a2 & ~a1)", [data, enable, q_net])
        result = add_node(model, "(a0 & ~a1) | (a2 & a1)", [held, reset, value])
    elif family == "SDFFCE":
        reset_or_data = add_node(model, "(a0 & ~a1) | (a2 & a1)", [data, reset, value])
        result = add_node(model, "(a0 & a1) | (a2 & ~a1)", [reset_or_data, enable, q_net])
    return result


def add_node(model, expression, arguments):
    key = "$n%d" % len(model.nodes)
    model.nodes[key] = (expression, arguments)
    return key


# MODEL OF THE DATABASE
def master_kind(master):
    name = master.getName()
    if master.getType() != "CORE" and not master.getType().startswith("CORE_TIE"):
        return "other"
    if name.startswith("TIELO"):
        return "tielo"
    if name.startswith("TIEHI"):
        return "tiehi"
    if name.startswith("ICG"):
        return "gate"
    if master.isSequential():
        return "register"
    return "logic"


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_name(instance_name, prefix):
    return re.sub(r"\$.*$", "", unescape(instance_name[len(prefix):]))


class DatabaseUnit:
    """The unit's registers and clock gates in a placed or routed block, and the logic between them. Only D and ENA
    are traced, so scan is off (SE low), as in the RTL, which has no scan path."""

    def __init__(self, block, prefix, boundary, cells):
        self.block = block
        self.prefix = prefix
        self.cells = cells
        self.model = Model()
        self.driver = {}          # net name to (instance, pin) or ("port", name)
        self.pin_of_point = {}    # point to list of (instance, pin)
        self.point_of_pin = {}
        boundary_of = {instance: port for port, instance in boundary.items()}

        for instance in block.getInsts():
            name = instance.getName()
            kind = master_kind(instance.getMaster())
            if kind == "register" and name.startswith(prefix):
                point = "reg:" + register_name(name, prefix)
                self.add_point(point, instance, "D")
            elif kind == "gate" and name.startswith(prefix):
                point = "gate:" + re.sub(r"/u_icg(_clone_\d+)?$", "", unescape(name[len(prefix):]))
                self.add_point(point, instance, "ENA")
        self.boundary_of = boundary_of
        self.registers = {point for point in self.pin_of_point if point.startswith("reg:")}

    def add_point(self, point, instance, pin):
        self.pin_of_point.setdefault(point, []).append((instance.getName(), pin))
        self.point_of_pin[(instance.getName(), pin)] = point

    def net_of(self, instance_name, pin):
        instance = self.block.findInst(instance_name)
        iterm = instance.findITerm(pin)
        net = iterm.getNet()
        return net.getName() if net else None

    def build(self, ports=()):
        """Traces every point back to registers, ports and tie cells."""
        self.model = Model()
        for point in sorted(self.pin_of_point):
            nets = sorted({self.net_of(instance, pin) for instance, pin in self.pin_of_point[point]})
            if len(nets) != 1 and point.startswith("reg:"):
                raise RuntimeError(f"DatabaseUnit: register {point} has more than one D pin")
            # Cloned gates can have enable nets of their own; each is a point of the gate's function.
            for index, net in enumerate(nets):
                key = point if index == 0 else "%s~%d" % (point, index)
                self.model.points[key] = net
        for port in ports:
            self.model.points["port:" + port] = self.block.findBTerm(port).getNet().getName()
        pending = sorted(set(self.model.points.values()))
        while pending:
            net_name = pending.pop()
            if net_name not in self.model.nodes:
                pending.extend(self.trace(net_name))

    def trace(self, net_name):
        net = self.block.findNet(net_name)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            raise RuntimeError(f"DatabaseUnit: net {net_name} has {len(drivers) + len(ports)} drivers")
        if ports:
            self.driver[net_name] = ("port", ports[0].getName())
            self.model.nodes[net_name] = ("a0", [self.model.variable("port:" + ports[0].getName())])
            return []
        iterm = drivers[0]
        instance = iterm.getInst()
        name = instance.getName()
        pin = iterm.getMTerm().getName()
        self.driver[net_name] = (name, pin)
        kind = master_kind(instance.getMaster())
        if kind == "tielo":
            self.model.nodes[net_name] = ("a0", [CONST0])
            return []
        if kind == "tiehi":
            self.model.nodes[net_name] = ("a0", [CONST1])
            return []
        if kind == "register":
            if name.startswith(self.prefix):
                state = "reg:" + register_name(name, self.prefix)
            elif register_name(name, "") in self.boundary_of:
                state = "port:" + self.boundary_of[register_name(name, "")]
            else:
                raise RuntimeError(f"DatabaseUnit: register {name} outside the unit reaches it")
            if pin != "QN":
                raise RuntimeError(f"DatabaseUnit: register {name} drives from pin {pin}")
            self.model.nodes[net_name] = ("~a0", [self.model.variable(state)])
            return []
        if kind != "logic":
            raise RuntimeError(f"DatabaseUnit: net {net_name} is driven by {name} ({kind})")
        master = instance.getMaster().getName()
        cell = self.cells[master]
        arguments = []
        for input_pin in cell["inputs"]:
            input_net = instance.findITerm(input_pin).getNet()
            if input_net is None:
                raise RuntimeError(f"DatabaseUnit: pin {name}/{input_pin} is open")
            arguments.append(input_net.getName())
        expression = cell["outputs"][pin]
        for index, input_pin in enumerate(cell["inputs"]):
            expression = re.sub(r"\b%s\b" % input_pin, "a%d" % index, expression)
        self.model.nodes[net_name] = (expression, arguments)
        return arguments


def combinational_masters(block):
    return sorted({instance.getMaster().getName() for instance in block.getInsts()
                   if master_kind(instance.getMaster()) == "logic"})


# EQUIVALENCE PROOF
def write_verilog_module(handle, model, module, points, variables):
    """One module: inputs are the variables, outputs the points named out_<index>."""
    nets = model.order([model.points[point] for point in points])
    index_of = {net: index for index, net in enumerate(nets)}
    ports = ["in_%d" % index for index in range(len(variables))] + ["out_%d" % index for index in range(len(points))]
    handle.write(f"module {module} ({', '.join(ports)});\n")
    for index in range(len(variables)):
        handle.write(f"  input in_{index};\n")
    for index in range(len(points)):
        handle.write(f"  output out_{index};\n")
    variable_index = {name: index for index, name in enumerate(variables)}
    for net in nets:
        expression, arguments = model.nodes[net]
        handle.write(f"  wire n{index_of[net]};\n")
        if expression is None:
            handle.write(f"  assign n{index_of[net]} = in_{variable_index[net[3:]]};\n")
            continue
        text = expression
        for position in reversed(range(len(arguments))):
            text = re.sub(r"\ba%d\b" % position, "n%d" % index_of[arguments[position]], text)
        handle.write(f"  assign n{index_of[net]} = {text};\n")
    for index, point in enumerate(points):
        handle.write(f"  assign out_{index} = n{index_of[model.points[point]]};\n")
    handle.write("endmodule\n")


def prove_equal(gold, gate, points, work, tag, log):
    """True when every point has the same function in both models, by a SAT proof in yosys."""
    return find_counterexample(gold, gate, points, work, tag, log) is None


def find_counterexample(gold, gate, points, work, tag, log):
    """None when yosys proves every point equal, else the variables' values at which a point differs."""
    variables = sorted(set(gold.variables) | set(gate.variables))
    source = os.path.join(work, tag + ".v")
    with open(source, "w") as handle:
        write_verilog_module(handle, gold, "gold", points, variables)
        write_verilog_module(handle, gate, "gate", points, variables)
    transcript = os.path.join(work, tag + ".log")
    script = (f"read_verilog {source}; miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; sat -verify -prove trigger 0 -show-inputs -set-init-zero miter")
    result = subprocess.run(["yosys", "-q", "-l", transcript, "-p", script], capture_output=True, text=True)
    with open(log, "a") as handle:
        handle.write(f"proof {tag}: {len(points)} points, {len(variables)} variables, exit {result.returncode}\n")
    if result.returncode == 0:
        return None
    values = {}
    with open(transcript) as handle:
        for line in handle:
            match = re.match(r"\s*\\in_in_(\d+)\s+(\d+)\s", line)
            if match:
                values[variables[int(match.group(1))]] = int(match.group(2))
    if not values:
        raise RuntimeError(f"find_counterexample: yosys failed without a counterexample (see {transcript})")
    return values


def run(command, log):
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        subprocess.run(command, check=True, stdout=handle, stderr=subprocess.STDOUT)

#!/usr/bin/env python3
# Capture masks between clock trees

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, TraceError, load  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "chan_cal"
CELL_CORNER = "typ_1p20V_25C"

# scan_mode is 1 in every test mode. scan_en is left free, since it is 1 in
# shift and 0 in capture.
TEST_CONSTANTS = {"scan_mode": 1}

# Classes of endpoint, by the functional clocks of the capture and launch
# trees and by where the endpoint sits within its level. A partition
# transfer must also be launched from its own partition's DCLK tree.
CLASSES = (
    ("partition_transfer", "CLK_S", "DCLK", re.compile(r"^u_capture\.")),
    ("bridge_request", "CLK_S", "CLK_RING", re.compile(r"^u_bridge_sample\.")),
    ("bridge_reply", "CLK_RING", "CLK_S", re.compile(r"^u_bridge_ring\.")),
)
EXPECTED = {PARTITION: ["partition_transfer"], "batur_cal": ["partition_transfer", "bridge_request", "bridge_reply"]}

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,\n]')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


# Read a Liberty file into nested groups
def liberty_groups(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise TraceError(f"{path}: unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        # A simple attribute may end at the line's end without a semicolon.
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end
            continue
        if following != "(":
            raise TraceError(f"{path}: unexpected '{token}' at token {position}")
        end = position + 2
        args = [""]
        while end < count and tokens[end] != ")":
            if tokens[end] == ",":
                args.append("")
            elif tokens[end] != "\n":
                args[-1] += unquote(tokens[end])
            end += 1
        args = [arg for arg in args if arg != ""]
        position = end + 1
        while position < count and tokens[position] == "\n":
            position += 1
        if position < count and tokens[position] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(token, args)
    if len(stack) != 1:
        raise TraceError(f"{path}: {len(stack) - 1} groups left open")
    return root


# Turn a Liberty function into a Python function of a dict of 0/1 values
def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise TraceError(f"can't read the function '{text}'")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_terms():
        left = xor_terms()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{xor_terms()})"
        return left

    def xor_terms():
        left = and_terms()
        while peek() == "^":
            take()
            left = f"({left}^{and_terms()})"
        return left

    def and_terms():
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(1^{unary()})"
        token = take()
        if token == "(":
            value = or_terms()
            if take() != ")":
                raise TraceError(f"unbalanced brackets in '{text}'")
        elif token in ("0", "1"):
            value = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            value = f"v[{token!r}]"
        else:
            raise TraceError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"(1^{value})"
        return value

    source = or_terms()
    if position != len(tokens):
        raise TraceError(f"can't read the function '{text}'")
    return names, eval(f"lambda v: {source}")


class Pin:
    def __init__(self, direction):
        self.direction = direction
        self.function = None
        self.inputs = []
        self.clock_gate_clock = False
        self.edge_related = set()


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.directions = {}
        self.ranges = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False

    def is_scan_flop(self):
        return self.sequential and not self.clock_gate and "D" in self.pins and "SCD" in self.pins


def pin_timings(group, pin):
    for timing in group.groups:
        if timing.kind == "timing" and timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
            related = timing.attributes.get("related_pin", "")
            pin.edge_related.update(related.split())


# Cell models from a Liberty file: pin directions, functions, clocks
def liberty_cells(path):
    library = liberty_groups(path)
    libraries = [group for group in library.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise TraceError(f"{path}: no library group")
    library = libraries[0]
    bus_types = {}
    for group in library.groups:
        if group.kind == "type" and group.args:
            bus_types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    cells = {}
    for group in library.groups:
        if group.kind != "cell" or not group.args:
            continue
        cell = Cell(group.args[0])
        cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for member in group.groups:
            if member.kind in ("pin", "bus"):
                direction = member.attributes.get("direction")
                if direction not in ("input", "output", "inout"):
                    continue
                for name in member.args:
                    pin = Pin(direction)
                    if "function" in member.attributes:
                        pin.inputs, pin.function = compile_function(member.attributes["function"])
                    pin.clock_gate_clock = member.attributes.get("clock_gate_clock_pin") == "true"
                    pin_timings(member, pin)
                    for bit in member.groups:
                        if bit.kind == "pin":
                            pin_timings(bit, pin)
                    cell.pins[name] = pin
                    cell.directions[name] = direction
                    if member.kind == "bus":
                        bus_type = member.attributes.get("bus_type")
                        if bus_type not in bus_types:
                            raise TraceError(f"{path}: bus {name} of {cell.name} has no known bus_type")
                        cell.ranges[name] = bus_types[bus_type]
            elif member.kind in ("ff", "latch", "statetable"):
                cell.sequential = True
                clock = member.attributes.get("clocked_on") or member.attributes.get("enable") or ""
                cell.clock_pins += re.findall(r"[A-Za-z_][A-Za-z0-9_]*", clock)
        if cell.clock_gate:
            cell.clock_pins = [name for name, pin in cell.pins.items() if pin.clock_gate_clock]
        cells[cell.name] = cell
    if not cells:
        raise TraceError(f"{path}: no cell found")
    return cells


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(REPOSITORY + os.sep):
        return os.path.relpath(path, REPOSITORY)
    return path


# One level with every partition instance expanded, joined by net numbers
class Design:
    def __init__(self, cells, partition):
        self.cells = cells
        self.partition = partition
        self.parent = []
        self.net_names = []
        self.instances = []
        self.masters = []
        self.pins = []
        self.ports = {}
        self.constants = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.net_names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[b] = a

    def constant_net(self, value):
        if value not in ("0", "1"):
            return self.new_net(f"'b{value}")
        if value not in self.constants:
            self.constants[value] = self.new_net(f"1'b{value}")
        return self.constants[value]

    def top(self, netlist):
        module = netlist.module
        bound = {}
        for name, direction in module.directions.items():
            indices = range(min(module.ranges[name]), max(module.ranges[name]) + 1) if name in module.ranges else [None]
            for index in indices:
                bit = netlist.port(name, index)
                label = name if index is None else f"{name}[{index}]"
                net = self.new_net(label)
                self.ports[net] = (label, direction)
                if bit in bound:
                    self.join(bound[bit], net)
                else:
                    bound[bit] = net
        self.expand(netlist, "", bound)
        self.resolve()

    def expand(self, netlist, prefix, bound):
        local = dict(bound)

        def net_of(bit):
            if bit[0] == "const":
                return self.constant_net(bit[1])
            if bit not in local:
                name = bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"
                local[bit] = self.new_net(prefix + name)
            return local[bit]

        for index, (master, name, _) in enumerate(netlist.module.instances):
            connected = netlist.pins[index]
            if master == PARTITION and self.partition is not None:
                inner = {}
                for (pin, pin_index), bit in connected.items():
                    net = net_of(bit)
                    port = self.partition.port(pin, pin_index)
                    if port in inner:
                        self.join(inner[port], net)
                    else:
                        inner[port] = net
                self.expand(self.partition, f"{prefix}{name}/", inner)
                continue
            self.instances.append(prefix + name)
            self.masters.append(self.cells[master])
            self.pins.append({key: net_of(bit) for key, bit in connected.items()})

    # Number every net by its set's representative and find its driver
    def resolve(self):
        for pins in self.pins:
            for key in pins:
                pins[key] = self.find(pins[key])
        self.ports = {self.find(net): port for net, port in self.ports.items()}
        self.constants = {value: self.find(net) for value, net in self.constants.items()}
        self.drivers = {}
        self.loads = {}
        for net, (name, direction) in self.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", name)
        for index, pins in enumerate(self.pins):
            cell = self.masters[index]
            for (pin, pin_index), net in pins.items():
                if cell.directions[pin] == "output":
                    if net in self.drivers:
                        raise TraceError(f"net {self.net_names[net]} has two drivers")
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def pin_net(self, index, pin):
        return self.pins[index].get((pin, None))


# Constants in test, and what each cell output depends on under them
class Analysis:
    def __init__(self, design):
        self.design = design
        self.values = {}
        self.decided = {}
        self.roots = {}
        self.labels = {}
        self.launches = {}
        self.propagate()

    def propagate(self):
        design = self.design
        work = []
        for value, net in design.constants.items():
            self.values[net] = int(value)
            work.append(net)
        for net, (name, direction) in design.ports.items():
            if direction == "input" and name in TEST_CONSTANTS:
                self.values[net] = TEST_CONSTANTS[name]
                work.append(net)
        for index, cell in enumerate(design.masters):
            if cell.sequential:
                continue
            for pin_name, pin in cell.pins.items():
                if pin.direction == "output" and pin.function is not None and not pin.inputs:
                    net = design.pin_net(index, pin_name)
                    if net is not None:
                        self.values[net] = pin.function({})
                        work.append(net)
        while work:
            net = work.pop()
            for index, _ in design.loads.get(net, []):
                cell = design.masters[index]
                if cell.sequential:
                    continue
                for pin_name, pin in cell.pins.items():
                    if pin.direction != "output" or pin.function is None:
                        continue
                    output = design.pin_net(index, pin_name)
                    if output is None or output in self.values:
                        continue
                    constant, _ = self.decide(index, pin_name)
                    if constant is not None:
                        self.values[output] = constant
                        work.append(output)

    # Return the output's constant value, if any, and the inputs that it
    # still depends on
    def decide(self, index, output):
        design = self.design
        cell = design.masters[index]
        pin = cell.pins[output]
        fixed = {}
        free = []
        for name in pin.inputs:
            net = design.pin_net(index, name)
            if net is not None and net in self.values:
                fixed[name] = self.values[net]
            else:
                free.append(name)
        key = (cell.name, output, tuple(sorted(fixed.items())))
        if key in self.decided:
            return self.decided[key]
        results = set()
        matters = set()
        for code in range(1 << len(free)):
            values = dict(fixed)
            for position, name in enumerate(free):
                values[name] = (code >> position) & 1
            result = pin.function(values)
            results.add(result)
            for position, name in enumerate(free):
                if not (code >> position) & 1:
                    values[name] = 1
                    if pin.function(values) != result:
                        matters.add(name)
                    values[name] = 0
        constant = results.pop() if len(results) == 1 else None
        decision = (constant, [name for name in free if name in matters])
        self.decided[key] = decision
        return decision

    def describe(self, net):
        return self.design.net_names[net]

    # Follow a clock net back through buffers, inverters and clock gates to
    # the clock mux or port where its tree starts
    def root(self, net):
        design = self.design
        path = []
        while True:
            if net in self.roots:
                result = self.roots[net]
                break
            path.append(net)
            if len(path) > 1000:
                raise TraceError(f"clock net {self.describe(path[0])} loops")
            if net in self.values:
                raise TraceError(f"clock net {self.describe(net)} is constant {self.values[net]} in test")
            driver = design.drivers.get(net)
            if driver is None:
                raise TraceError(f"clock net {self.describe(net)} has no driver")
            if driver[0] == "port":
                result = ("port", driver[1])
                break
            index, pin_name = driver
            cell = design.masters[index]
            if cell.clock_gate:
                net = design.pin_net(index, cell.clock_pins[0])
                continue
            pin = cell.pins[pin_name]
            if cell.sequential or pin.function is None:
                raise TraceError(f"clock net {self.describe(net)} comes from {design.instances[index]} ({cell.name}),"
                                 " which is no buffer, inverter, clock gate or clock mux")
            if len(pin.inputs) == 1:
                net = design.pin_net(index, pin.inputs[0])
                if net is None:
                    raise TraceError(f"input {pin.inputs[0]} of {design.instances[index]} is open")
                continue
            result = ("cell", index)
            break
        for net in path:
            self.roots[net] = result
        return result

    # Name a tree by the functional clock port that its root passes when
    # scan_mode is 0
    def label(self, root):
        if root in self.labels:
            return self.labels[root]
        design = self.design
        if root[0] == "port":
            label = (root[1], "port", "")
        else:
            index = root[1]
            cell = design.masters[index]
            output = next(name for name, pin in cell.pins.items() if pin.direction == "output")
            _, matters = self.decide(index, output)
            ports = set()
            for name in cell.pins[output].inputs:
                net = design.pin_net(index, name)
                if name in matters or net is None or net in self.values:
                    continue
                port = self.source_port(net)
                if port is not None:
                    ports.add(port)
            name = design.instances[index]
            partition = name[:name.rfind("/") + 1]
            functional = ports.pop() if len(ports) == 1 else "unknown"
            label = (functional, name, partition)
        self.labels[root] = label
        return label

    # Follow a net back through buffers and inverters to an input port
    def source_port(self, net):
        design = self.design
        for _ in range(1000):
            driver = design.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            index, pin_name = driver
            pin = design.masters[index].pins[pin_name]
            if design.masters[index].sequential or pin.function is None or len(pin.inputs) != 1:
                return None
            net = design.pin_net(index, pin.inputs[0])
            if net is None:
                return None
        return None

    # The trees whose registers launch into a net in test
    def launch_trees(self, net):
        if net in self.launches:
            return self.launches[net]
        design = self.design
        trees = frozenset()
        driver = design.drivers.get(net)
        if net in self.values or driver is None or driver[0] == "port":
            pass
        else:
            index, pin_name = driver
            cell = design.masters[index]
            pin = cell.pins[pin_name]
            if cell.clock_gate:
                raise TraceError(f"the gated clock of {design.instances[index]} reaches a data input")
            if cell.sequential:
                trees = frozenset(self.root(design.pin_net(index, clock)) for clock in cell.clock_pins
                                  if design.pin_net(index, clock) is not None)
            elif pin.function is None:
                if not pin.edge_related:
                    raise TraceError(f"output {pin_name} of {design.instances[index]} ({cell.name}) has no function"
                                     " and no clock arc")
                clocks = [design.pin_net(index, clock) for clock in sorted(pin.edge_related)]
                trees = frozenset(self.root(clock) for clock in clocks if clock is not None)
            else:
                _, matters = self.decide(index, pin_name)
                found = set()
                for name in matters:
                    source = design.pin_net(index, name)
                    if source is not None:
                        found |= self.launch_trees(source)
                trees = frozenset(found)
        self.launches[net] = trees
        return trees


# Class an endpoint by its trees and place, or return None
def class_of(endpoint, capture, launch):
    partition = endpoint[:endpoint.rfind("/") + 1]
    local = endpoint[len(partition):]
    capture_kind = re.sub(r"\d+$", "", capture[0])
    launch_kind = re.sub(r"\d+$", "", launch[0])
    for name, capture_clock, launch_clock, place in CLASSES:
        if capture_kind != capture_clock or launch_kind != launch_clock or not place.match(local):
            continue
        if name == "partition_transfer" and launch[2] != partition:
            continue
        return name
    return None


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def tree_text(label):
    return f"{label[0]}:{label[1]}"


def find_endpoints(design, analysis):
    endpoints = []
    unclassed = []
    scan_flops = 0
    for index, cell in enumerate(design.masters):
        if not cell.is_scan_flop():
            continue
        scan_flops += 1
        name = design.instances[index]
        clock = design.pin_net(index, cell.clock_pins[0])
        data = design.pin_net(index, "D")
        if clock is None:
            raise TraceError(f"{name} has no clock")
        if data is None:
            continue
        capture = analysis.root(clock)
        others = sorted(analysis.launch_trees(data) - {capture}, key=lambda root: tree_text(analysis.label(root)))
        if not others:
            continue
        capture_label = analysis.label(capture)
        classes = set()
        for root in others:
            classes.add(class_of(name, capture_label, analysis.label(root)))
        launch_text = ",".join(tree_text(analysis.label(root)) for root in others)
        entry = (f"{name}/D", classes.pop() if len(classes) == 1 else None, launch_text, tree_text(capture_label))
        if entry[1] is None:
            unclassed.append(entry)
        endpoints.append(entry)
    return scan_flops, endpoints, unclassed


# Rewire clocks in memory to show that the generator fails
def break_design(mode, design, analysis):
    flops = [index for index, cell in enumerate(design.masters) if cell.is_scan_flop()]
    by_kind = {}
    for index in flops:
        net = design.pin_net(index, design.masters[index].clock_pins[0])
        label = analysis.label(analysis.root(net))
        by_kind.setdefault(re.sub(r"\d+$", "", label[0]), []).append((index, net))
    if "CLK_S" not in by_kind or "DCLK" not in by_kind:
        raise TraceError("the break needs flops on a CLK_S tree and on a DCLK tree")
    sample_clock = by_kind["CLK_S"][0][1]
    if mode == "capture-on-sample-clock":
        for index, _ in by_kind["DCLK"]:
            design.pins[index][(design.masters[index].clock_pins[0], None)] = sample_clock
        print(f"Break: {len(by_kind['DCLK'])} flops of the DCLK trees moved onto the CLK_S tree")
    else:
        _, endpoints, _ = find_endpoints(design, analysis)
        transfers = [entry for entry in endpoints if entry[1] == "partition_transfer"]
        if not transfers:
            raise TraceError("the break needs a partition transfer register")
        name = transfers[0][0][:-len("/D")]
        index = design.instances.index(name)
        data_clock = next(net for flop, net in by_kind["DCLK"]
                          if design.instances[flop].startswith(name[:name.rfind("/") + 1]))
        design.pins[index][(design.masters[index].clock_pins[0], None)] = data_clock
        print(f"Break: transfer register {name} moved onto the DCLK tree")


def main():
    parser = argparse.ArgumentParser(description="List the scan flop D pins to mask in capture.")
    parser.add_argument("--level", required=True, choices=[PARTITION, "batur_cal"])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition", help="final netlist of chan_cal, for the top")
    parser.add_argument("--output", help="mask file (default build/handoff/LEVEL/LEVEL_capture_masks.txt)")
    parser.add_argument("--break", dest="break_mode", choices=["capture-on-sample-clock", "transfer-on-data-clock"],
                        help="rewire clocks in memory, to show that the generator fails")
    arguments = parser.parse_args()
    level = arguments.level
    output = arguments.output or os.path.join(REPOSITORY, "build", "handoff", level, f"{level}_capture_masks.txt")
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    pdk_root = os.environ.get("PDK_ROOT") or "/opt/pdk"

    try:
        # Read the netlists
        inputs = [("netlist", arguments.netlist)]
        print(f"Reading {arguments.netlist}", flush=True)
        modules = load(arguments.netlist)
        if level not in modules:
            raise TraceError(f"{arguments.netlist}: no module {level}")
        partition_module = None
        if level == "batur_cal":
            if not arguments.partition:
                raise TraceError("the top needs the partition's netlist (--partition)")
            inputs.append(("partition netlist", arguments.partition))
            print(f"Reading {arguments.partition}", flush=True)
            partition_modules = load(arguments.partition)
            if PARTITION not in partition_modules:
                raise TraceError(f"{arguments.partition}: no module {PARTITION}")
            partition_module = partition_modules[PARTITION]

        # Read the cell functions, and the SRAM views that the netlists use
        libraries = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", f"sg13g2_stdcell_{CELL_CORNER}.lib")]
        masters = {instance[0] for module in (modules[level], partition_module) if module
                   for instance in module.instances}
        for master in sorted(masters):
            if master.startswith("RM_IHPSG13_"):
                libraries.append(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                              f"{master}_{CELL_CORNER}.lib"))
        cells = {}
        for path in libraries:
            print(f"Reading {path}", flush=True)
            cells.update(liberty_cells(path))
        missing = sorted(master for master in masters if master not in cells and master != PARTITION)
        if missing:
            raise TraceError(f"no Liberty model of {', '.join(missing)}")

        # Expand the partitions under the top
        models = dict(cells)
        partition = None
        if partition_module is not None:
            partition = Netlist(partition_module, models)
            models[PARTITION] = partition_module
        netlist = Netlist(modules[level], models)
        design = Design(cells, partition)
        design.top(netlist)
        print(f"{level}: {len(design.instances)} cells with the partitions expanded", flush=True)

        analysis = Analysis(design)
        if arguments.break_mode:
            break_design(arguments.break_mode, design, analysis)
            analysis = Analysis(design)
        print(f"{len(analysis.values)} nets constant in test with {', '.join(f'{k} = {v}' for k, v in TEST_CONSTANTS.items())}",
              flush=True)

        scan_flops, endpoints, unclassed = find_endpoints(design, analysis)
    except TraceError as error:
        print(f"FAIL {level}: {error}")
        return 2

    # Report the trees and the verdict
    trees = {}
    for index, cell in enumerate(design.masters):
        if cell.is_scan_flop():
            label = analysis.label(analysis.root(design.pin_net(index, cell.clock_pins[0])))
            trees[label] = trees.get(label, 0) + 1
    for label, count in sorted(trees.items()):
        print(f"tree {tree_text(label)}: {count} scan flops")
    print(f"{scan_flops} scan flops, {len(endpoints)} with a D pin fed from another tree")
    if unclassed:
        for entry in unclassed[:20]:
            print(f"unclassed: {entry[0]} launch {entry[2]} capture {entry[3]}")
        print(f"FAIL {level}: {len(unclassed)} endpoints fit no class")
        return 1
    if not endpoints:
        print(f"FAIL {level}: no endpoint between clock trees found")
        return 1
    counts = {}
    for entry in endpoints:
        counts[entry[1]] = counts.get(entry[1], 0) + 1
    absent = [name for name in EXPECTED[level] if name not in counts]
    for name, *_ in CLASSES:
        if name in counts:
            print(f"{name}: {counts[name]}")
    print(f"total: {len(endpoints)}")
    if absent:
        print(f"FAIL {level}: no endpoint of class {', '.join(absent)}")
        return 1

    # Write the mask file
    lines = [
        f"# Capture masks of {level}",
        "# Scan flop D pins whose launch and capture clocks come from different clock",
        "# trees in test (scan_mode at 1). Mask each of them in every capture pattern.",
        f"# Written by scripts/capture_masks.py --level {level} from",
    ]
    for role, path in inputs:
        lines.append(f"#   {role} {shown(path)} sha256 {sha256(path)}")
    lines += [
        f"#   cell functions {', '.join(shown(path) for path in libraries)}",
        "# A tree is named by the clock port that its root takes when scan_mode is 0,",
        "# then by its root: the clock mux where the tree's buffers, inverters and clock",
        "# gates begin, or a port.",
        "# Columns: D pin, class, launch tree, capture tree",
    ]
    widths = [max(len(entry[column]) for entry in endpoints) for column in range(3)]
    for entry in sorted(endpoints, key=lambda entry: natural_key(entry[0])):
        lines.append("  ".join(field.ljust(width) for field, width in zip(entry, widths + [0])).rstrip())
    for name, *_ in CLASSES:
        if name in counts:
            lines.append(f"# count {name} {counts[name]}")
    lines.append(f"# count total {len(endpoints)}")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {shown(output)}")
    print(f"CAPTURE MASKS {level}: {len(endpoints)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())

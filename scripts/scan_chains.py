#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
PARTITION = "chan_cal"
CHAINS = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path, pins_only):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.pins_only = pins_only

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise TraceError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise TraceError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                while self.take() != "endprimitive":
                    pass
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.skip_parameters()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise TraceError(f"{self.path}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module)
            elif self.pins_only:
                self.take()
            elif token in ("wire", "reg", "supply0", "supply1", "tri", "logic"):
                self.take()
                width = self.optional_range()
                while True:
                    name = plain(self.take())
                    if width is not None:
                        module.ranges.setdefault(name, width)
                    if self.peek() == "=":
                        self.take()
                        module.assigns.append(([("whole", name)], self.expression()))
                    if self.peek() == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(module)
            else:
                raise TraceError(f"{self.path}: unexpected '{token}' in module {module.name}")

    def header(self, module):
        self.take("(")
        direction = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                width = self.optional_range()
                name = plain(self.take())
                module.directions[name] = direction
                if width is not None:
                    module.ranges[name] = width
            elif token != "," and direction is not None:
                module.directions[plain(token)] = direction
        self.take(")")

    def declaration(self, module):
        direction = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = self.optional_range()
        while True:
            name = plain(self.take())
            module.directions[name] = direction
            if width is not None:
                module.ranges[name] = width
            if self.peek() == ",":
                self.take()
                continue
            break
        self.skip_statement()

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_parameters(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def instance(self, module):
        master = plain(self.take())
        if self.peek() == "#":
            self.skip_parameters()
        name = plain(self.take())
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take()
                pin = plain(self.take())
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
            else:
                pins[position] = self.expression()
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # Return the bits of an expression, most significant first
    def expression(self):
        token = self.peek()
        if token is None:
            self.take()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [("net", name, index) for index in span(msb, lsb)]
            self.take("]")
            return [("net", name, msb)]
        return [("whole", name)]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    return [("const", bit) for bit in text]


# One module of a netlist, with its connections by bit
class Netlist:
    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.parent = {}
        for left, right in module.assigns:
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.loads = {}
        self.pins = []
        for index, (master, name, pins) in enumerate(module.instances):
            model = models.get(master)
            if model is None:
                raise TraceError(f"{module.name}: no model of cell {master} (instance {name})")
            connected = {}
            for pin, expression in pins.items():
                if isinstance(pin, int):
                    raise TraceError(f"{module.name}: instance {name} connects pins by position")
                if pin not in model.directions:
                    raise TraceError(f"{module.name}: cell {master} has no pin {pin} (instance {name})")
                bits = [self.find(bit) for bit in self.expand(expression)]
                indices = span(*model.ranges[pin]) if pin in model.ranges else [None]
                if bits and len(bits) != len(indices):
                    raise TraceError(f"{module.name}: pin {pin} of {name} has {len(bits)} bits, {len(indices)} expected")
                for bit, pin_index in zip(bits, indices):
                    connected[(pin, pin_index)] = bit
                    if model.directions[pin] == "input":
                        self.loads.setdefault(bit, []).append((index, pin, pin_index))
            self.pins.append(connected)

    def expand(self, bits):
        result = []
        for bit in bits:
            if bit[0] == "whole":
                name = bit[1]
                if name in self.module.ranges:
                    result.extend(("net", name, index) for index in span(*self.module.ranges[name]))
                else:
                    result.append(("net", name, None))
            else:
                result.append(bit)
        return result

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # keep a port bit as the representative
        if a[0] == "net" and a[1] in self.module.directions:
            self.parent[b] = a
        else:
            self.parent[a] = b

    def port(self, name, index):
        bit = ("net", name, index if name in self.module.ranges else None)
        return self.find(bit)

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def is_scan_flop(self, index):
        return "SCD" in self.models[self.master(index)].directions

    def output_bit(self, index, pin):
        return self.pins[index].get((pin, None))

    # The chain's next element after a net: a scan flop, a lockup latch, a
    # partition's scan input or a scan output port, through buffers
    def next_element(self, bit, out_ports):
        frontier = [bit]
        found = []
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_ports:
                found.append(("port", out_ports[net]))
            for index, pin, pin_index in self.loads.get(net, []):
                master = self.master(index)
                if pin == "SCD" and self.is_scan_flop(index):
                    found.append(("flop", index))
                elif master == LOCKUP_LATCH and pin == "D":
                    found.append(("latch", index))
                elif master == PARTITION and pin == "scan_in":
                    found.append(("block", index, pin_index))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = self.output_bit(index, "X")
                    if output is not None:
                        frontier.append(output)
        return found


def trace_chain(netlist, chain, partition_chains=None):
    out_ports = {netlist.port("scan_out", index): index for index in range(CHAINS)}
    bit = netlist.port("scan_in", chain)
    last = "scan_in"
    flops = 0
    latches = 0
    own_flops = []
    visited = set()
    while True:
        found = netlist.next_element(bit, out_ports)
        if not found:
            raise TraceError(f"chain {chain}: the net after {last} reaches no scan cell and no scan_out")
        if len(found) > 1:
            raise TraceError(f"chain {chain}: the net after {last} reaches {len(found)} chain elements")
        element = found[0]
        if element[0] == "port":
            return {"flops": flops, "latches": latches, "end": element[1], "own": own_flops}
        index = element[1]
        if index in visited:
            raise TraceError(f"chain {chain}: loops back to {netlist.name(index)}")
        visited.add(index)
        if element[0] == "block":
            pin_index = element[2]
            inner = partition_chains[pin_index] if partition_chains else None
            if inner is None:
                raise TraceError(f"chain {chain}: partition chain {pin_index} in {netlist.name(index)} is not known")
            flops += inner["flops"]
            latches += inner["latches"]
            last = f"{netlist.name(index)}/scan_out[{inner['end']}]"
            bit = netlist.pins[index].get(("scan_out", inner["end"]))
        else:
            if element[0] == "flop":
                flops += 1
                own_flops.append(index)
            else:
                latches += 1
            last = netlist.name(index)
            bit = netlist.output_bit(index, "Q")
        if bit is None:
            raise TraceError(f"chain {chain}: the output of {last} is open")


# Trace every chain, with None and a message for one that can't be followed
def trace_chains(netlist, partition_chains=None):
    chains = []
    for chain in range(CHAINS):
        try:
            chains.append(trace_chain(netlist, chain, partition_chains))
        except TraceError as error:
            print(f"trace error: {error}")
            chains.append(None)
    return chains


def load(path, pins_only=False):
    parser = Parser(tokens_of(path), path, pins_only)
    modules = parser.modules()
    if not modules:
        raise TraceError(f"{path}: no module found")
    return modules


def break_chain(path, netlist, chain, output):
    own = chain["own"]
    if not own:
        raise TraceError("the chain has no scan flop of this level to break")
    index = own[len(own) // 2]
    name = netlist.name(index)
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(\b" + re.escape(netlist.master(index)) + r"\s+" + re.escape(name_text(name)) +
                         r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if match is None:
        raise TraceError(f"can't find instance {name} in {path}")
    pins, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", match.group(2))
    if count != 1:
        raise TraceError(f"instance {name} has {count} SCD connections")
    with open(output, "w") as handle:
        handle.write(text[:match.start(2)] + pins + text[match.end(2):])
    return name


def name_text(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "batur_cal"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    models = {}
    try:
        for path in arguments.models:
            models.update(load(path, pins_only=True))
        partition_chains = None
        if arguments.level == "batur_cal":
            if not arguments.partition:
                raise TraceError("the top needs the partition's netlist")
            partition_modules = load(arguments.partition)
            if PARTITION not in partition_modules:
                raise TraceError(f"{arguments.partition}: no module {PARTITION}")
            models[PARTITION] = partition_modules[PARTITION]
            partition = Netlist(partition_modules[PARTITION], models)
            partition_chains = trace_chains(partition)
            for chain, result in enumerate(partition_chains):
                if result is None:
                    continue
                print(f"partition chain {chain}: {result['flops']} scan flops, {result['latches']} lockup latches, "
                      f"ends at scan_out[{result['end']}]")
            partition_cells = sum(partition.is_scan_flop(i) for i in range(len(partition.module.instances)))
        modules = load(arguments.netlist)
        if arguments.level not in modules:
            raise TraceError(f"{arguments.netlist}: no module {arguments.level}")
        netlist = Netlist(modules[arguments.level], models)
        own_cells = sum(netlist.is_scan_flop(i) for i in range(len(netlist.module.instances)))
        blocks = sum(netlist.master(i) == PARTITION for i in range(len(netlist.module.instances)))
        scan_cells = own_cells + (blocks * partition_cells if partition_chains else 0)
    except TraceError as error:
        print(f"netlist error: {error}")
        return 2

    chains = trace_chains(netlist, partition_chains)
    if arguments.break_chain is not None:
        try:
            chosen = chains[arguments.break_chain]
            if chosen is None:
                raise TraceError("can't choose a flop on a chain that does not trace")
            name = break_chain(arguments.netlist, netlist, chosen, arguments.broken)
            print(f"chain {arguments.break_chain} broken: SCD of {name} tied to 0 in {arguments.broken}")
            broken = Netlist(load(arguments.broken)[arguments.level], models)
        except TraceError as error:
            print(f"netlist error: {error}")
            return 2
        chains = trace_chains(broken, partition_chains)

    # Report each chain and write the lengths for the bench
    status = 0
    chained = 0
    lines = [f"+scan_cells={scan_cells}"]
    for chain, result in enumerate(chains):
        if result is None:
            status = 3
            continue
        print(f"chain {chain}: {result['flops']} scan flops, {result['latches']} lockup latches, "
              f"ends at scan_out[{result['end']}]")
        if result["end"] != chain:
            print(f"trace error: chain {chain} ends at scan_out[{result['end']}]")
            status = 3
        if result["flops"] == 0:
            print(f"trace error: chain {chain} has no scan flop")
            status = 3
        lines.append(f"+netlist_length{chain}={result['flops']}")
        chained += result["flops"]
    if status == 0:
        print(f"{chained} of {scan_cells} scan flops on the chains")
        if chained != scan_cells:
            print(f"trace error: {scan_cells - chained} scan flops are on no chain")
            status = 3
    with open(arguments.lengths, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

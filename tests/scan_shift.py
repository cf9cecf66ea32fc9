#!/usr/bin/env python3
# Scan-shift simulation
import argparse
import fnmatch
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
RAM_MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram_256x64.sv"]

PARTITION = "brt_part"
PARTITION_CHAINS = 4
LEVELS = {
    "part": {
        "module": "brt_part",
        "design": "designs/brt_part.json",
        "chains": 4,
        "exclude": [],
        "own_chains": dict.fromkeys(range(4)),
        "partitions": {},
    },
    "top": {
        "module": "brt_top",
        "design": "designs/brt_top.json",
        "chains": 18,
        "exclude": ["*_rst_sync.*"],
        "own_chains": {16: "phy_clk", 17: "ahb_clk"},
        "partitions": {f"u_part{index}": index for index in range(4)},
    },
}

# Shift settings
HALF_PERIOD_NS = 5
MARKER_BITS = 64
TAIL_CYCLES = 16
SIMULATION_TIMEOUT_S = 1800
MAX_PARALLEL_RUNS = 4

# The kit's flops update their output in the same time step as the clock
# edge. Give that output a small delay in the run-time copy of the models,
# so that a flop whose clock passes more tree buffers (more delta cycles)
# still samples its neighbour's old value.
FLOP_OUTPUT_DELAY_NS = 0.05

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP_CELL = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan shift: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    offsets = []
    position = 0
    size = len(text)
    match = TOKEN.match
    while position < size:
        found = match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        if found.lastindex != 1:
            tokens.append(found.group(found.lastindex))
            offsets.append(position)
        position = found.end()
    return tokens, offsets


def constant_bits(literal):
    size, _, value = literal.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xz" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.drivers = None
        self.aliases = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


def bit_name(name, index):
    # An escaped name cannot hold a space, so the space keeps a bit of an
    # escaped vector apart from an escaped scalar of the same spelling
    if name.startswith("\\"):
        return f"{name} [{index}]"
    return f"{name}[{index}]"


def plain(name):
    return name[1:].replace(" [", "[") if name.startswith("\\") else name


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.text = text
        self.tokens, self.offsets = tokenize(text, path)
        self.position = 0

    def error(self, message):
        offset = self.offsets[min(self.position, len(self.offsets) - 1)] if self.offsets else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.error(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        pending = []
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                pending.append(("assign", left, right))
            else:
                pending.append(("instance", self.instance()))
        # Expand the connections once every width is known
        for entry in pending:
            if entry[0] == "assign":
                left = self.expand(module, entry[1])
                right = self.expand(module, entry[2])
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                instance = entry[1]
                instance.connections = {pin: self.expand(module, items) for pin, items in instance.connections.items()}
                module.instances.append(instance)
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.error(f"parameters on {cell} are not supported")
        instance = Instance(cell, self.name())
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"{plain(instance.name)} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            items = [] if self.peek() == ")" else self.expression()
            self.take(")")
            instance.connections[pin] = items
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def expression(self):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if token == "{":
            self.take("{")
            items = []
            while True:
                items.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return items
        if token[0].isdigit() or token[0] == "'":
            self.take()
            if "'" not in token:
                self.error(f"unsized constant '{token}'")
            return [("const", token)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [("select", name, msb, lsb)]
        return [("name", name)]

    def expand(self, module, items):
        bits = []
        for item in items:
            if item[0] == "const":
                bits.extend(constant_bits(item[1]))
            elif item[0] == "name":
                bits.extend(module.bits(item[1]))
            else:
                _, name, msb, lsb = item
                step = -1 if msb >= lsb else 1
                bits.extend(bit_name(name, index) for index in range(msb, lsb + step, step))
        return bits


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    started = time.time()
    modules = Parser(path).parse()
    cells = sum(len(module.instances) for module in modules.values())
    say(f"read {path}: {len(modules)} modules, {cells} cells in {time.time() - started:.1f} s")
    return modules


# Cell and memory pins

def read_cell_pins():
    files = sorted(glob.glob(os.path.join(CELL_MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        raise CheckError(f"no cell models in {CELL_MODEL_DIR}")
    pins = {}
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            directions = {}
            for kind, names in declaration.findall(match.group(3)):
                for name in names.split(","):
                    directions[name.strip()] = (kind, None)
            pins[match.group(1)] = directions
    return files, pins


def read_memory_pins():
    pins = {}
    port = re.compile(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for path in RAM_MODELS:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        pins[name] = {
            pin: (kind, (int(msb), int(lsb)) if msb else None) for kind, msb, lsb, pin in port.findall(text)
        }
    return pins


class Library:
    def __init__(self, modules):
        self.model_files, self.cell_pins = read_cell_pins()
        self.memory_pins = read_memory_pins()
        self.modules = modules

    def pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (module.directions[port], module.ranges.get(port)) for port in module.ports}
        if cell in self.memory_pins:
            return self.memory_pins[cell]
        match = re.match(r"^(\w+)_ASAP7_75t_\w+$", cell)
        if match and match.group(1) in self.cell_pins:
            return self.cell_pins[match.group(1)]
        raise CheckError(f"cell {cell} has no model")


def connect(module, library):
    if module.loads is not None:
        return
    loads = {}
    drivers = {}
    for bit in module.port_bits("input"):
        drivers[bit] = ("port", bit)
    for instance in module.instances:
        pins = library.pins(instance.cell)
        for pin, bits in instance.connections.items():
            if pin not in pins:
                raise CheckError(f"{module.name}: {plain(instance.name)} ({instance.cell}) has no pin {pin}")
            direction, bounds = pins[pin]
            if bounds is None:
                names = [pin]
            else:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
            if bits and len(bits) != len(names):
                raise CheckError(f"{module.name}: {plain(instance.name)}.{pin} has {len(bits)} bits, not {len(names)}")
            for bit, name in zip(bits, names):
                if direction == "output":
                    drivers[bit] = (instance, name)
                else:
                    loads.setdefault(bit, []).append((instance, name))
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)
        drivers[left] = ("assign", right)
    module.loads = loads
    module.drivers = drivers
    module.aliases = aliases


# Chain tracing

def pin_net(instance, pin):
    bits = instance.connections.get(pin) or []
    return bits[0] if bits else None


def pin_bit(instance, library, pin, index):
    bits = instance.connections.get(pin) or []
    bounds = library.pins(instance.cell)[pin][1]
    if not bits or bounds is None:
        return None
    msb, lsb = bounds
    position = msb - index if msb >= lsb else index - msb
    return bits[position] if 0 <= position < len(bits) else None


# Follow a flop's clock back to its port
def clock_port(module, flop):
    net = pin_net(flop, "CLK")
    for _ in range(64):
        source, pin = module.drivers.get(net, (None, None)) if net else (None, None)
        if source == "port":
            return pin
        if source == "assign":
            net = pin
        elif source is not None and CLOCK_GATE_CELL.match(source.cell):
            net = pin_net(source, "CLK")
        elif source is not None and (BUFFER_CELL.match(source.cell) or INVERTER_CELL.match(source.cell)):
            net = pin_net(source, "A")
        else:
            return None
    return None


# Chain ends that a net reaches through buffers and inverters
def reach(module, net, parity):
    ends = []
    pending = [(net, parity)]
    seen = set()
    outputs = set(module.bits("scan_out"))
    while pending:
        net, parity = pending.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        if net in outputs:
            ends.append(("port", net, parity))
        for alias in module.aliases.get(net, []):
            pending.append((alias, parity))
        for instance, pin in module.loads.get(net, []):
            if BUFFER_CELL.match(instance.cell) and pin == "A":
                following = pin_net(instance, "Y")
                if following:
                    pending.append((following, parity))
            elif INVERTER_CELL.match(instance.cell) and pin == "A":
                following = pin_net(instance, "Y")
                if following:
                    pending.append((following, parity ^ 1))
            elif SCAN_FLOP_CELL.match(instance.cell) and pin == "SI":
                ends.append(("flop", instance, parity))
            elif instance.cell == PARTITION and pin.startswith("scan_in["):
                ends.append(("partition", (instance, int(pin[8:-1])), parity))
    return ends


def describe(end):
    kind, what, _ = end
    if kind == "flop":
        return plain(what.name)
    if kind == "partition":
        return f"{plain(what[0].name)}.scan_in[{what[1]}]"
    return plain(what)


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.length = 0
        self.parity = 0
        self.partitions = []
        self.error = None


def trace_chain(module, library, number, partition_chains):
    chain = Chain(number)
    net = f"scan_in[{number}]"
    if net not in module.port_bits("input"):
        chain.error = f"{module.name} has no port scan_in[{number}]"
        return chain
    parity = 0
    where = f"scan_in[{number}]"
    visited = set()
    while True:
        ends = reach(module, net, parity)
        if not ends:
            chain.error = f"chain {number} broken after {chain.length} flops: {where} reaches no scan input or scan_out"
            return chain
        if len(ends) > 1:
            names = ", ".join(describe(end) for end in ends[:4])
            chain.error = f"chain {number} forks after {chain.length} flops at {where}: {names}"
            return chain
        kind, what, parity = ends[0]
        if kind == "port":
            if what != f"scan_out[{number}]":
                chain.error = f"chain {number} ends on {plain(what)} after {chain.length} flops"
                return chain
            chain.parity = parity
            return chain
        if kind == "flop":
            if what.name in visited:
                chain.error = f"chain {number} loops back to {plain(what.name)} after {chain.length} flops"
                return chain
            visited.add(what.name)
            chain.flops.append(what)
            chain.length += 1
            where = plain(what.name)
            net = pin_net(what, "QN")
            parity ^= 1
            if net is None:
                chain.error = f"chain {number} ends open at {where}, whose QN is unconnected"
                return chain
            continue

        # Pass through a partition's own chain
        instance, inner = what
        inner_chain = partition_chains.get(inner)
        if inner_chain is None or inner_chain.error:
            chain.error = f"chain {number} enters {plain(instance.name)} chain {inner}, which does not trace"
            return chain
        chain.partitions.append((plain(instance.name), inner))
        chain.length += inner_chain.length
        parity ^= inner_chain.parity
        where = f"{plain(instance.name)}.scan_out[{inner}]"
        net = pin_bit(instance, library, "scan_out", inner)
        if net is None:
            chain.error = f"chain {number} leaves {where}, which is not connected"
            return chain


def sort_flops(module, exclude):
    scan = []
    other = []
    for instance in module.instances:
        if SCAN_FLOP_CELL.match(instance.cell):
            scan.append(plain(instance.name))
        elif FLOP_CELL.match(instance.cell):
            name = plain(instance.name)
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
                other.append(name)
    return scan, other


def trace_module(module, library, chains, exclude, failures):
    connect(module, library)
    traced = {number: trace_chain(module, library, number, {}) for number in chains}
    check_coverage(module, traced, exclude, failures)
    return traced


def check_coverage(module, traced, exclude, failures):
    scan, other = sort_flops(module, exclude)
    on_chain = {}
    for chain in traced.values():
        for flop in chain.flops:
            name = plain(flop.name)
            on_chain[name] = on_chain.get(name, 0) + 1
    missing = [name for name in scan if name not in on_chain]
    if missing:
        failures.append(f"{module.name}: {len(missing)} of {len(scan)} scan flops are on no chain, first {missing[0]}")
    if other:
        failures.append(f"{module.name}: {len(other)} flops are not scan flops, first {other[0]}")
    say(f"{module.name}: {len(scan)} scan flops, {len(scan) - len(missing)} on chains, {len(other)} plain flops outside the exclusions")


# Stitch report

def read_stitch_report(path, chains):
    if not path or not os.path.isfile(path):
        raise CheckError(f"stitch report {path} not found")
    lengths = {}
    endings = {}
    pattern = re.compile(r"^Scan: chain (\d+)(?: \((\w+)\))? has (\d+) flops(?:, ending on (\S+))?")
    with open(path, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            number = int(match.group(1))
            if number in lengths:
                raise CheckError(f"stitch report {path} lists chain {number} twice")
            lengths[number] = int(match.group(3))
            # The database escapes the brackets of a name, the netlist does not
            endings[number] = match.group(4).replace("\\", "") if match.group(4) else None
    missing = [number for number in chains if number not in lengths]
    if missing:
        raise CheckError(f"stitch report {path} lacks chains {missing}")
    say(f"stitch report {path}: " + ", ".join(f"chain {n} {lengths[n]}" for n in chains))
    return lengths, endings


# Simulation

class Run:
    def __init__(self, name, live, cycles, chains):
        self.name = name
        self.live = live
        self.cycles = cycles
        self.chains = chains
        self.weight = cycles
        self.responses = None


# Bench runs, each with the clock groups it shifts and the chains it judges
def plan_runs(level, lengths, partition_names):
    chains = level["chains"]
    if not partition_names:
        cycles = max(lengths.values()) + MARKER_BITS + TAIL_CYCLES
        return [Run(level["module"], [], cycles, list(range(chains)))]

    # Shift the top's own chains in one run and each partition in a run of
    # its own, with every other clock group stopped. Icarus takes several
    # times longer to clock every partition through the top's long chain.
    own = sorted(level["own_chains"])
    runs = [Run("top", ["top"], max(lengths[chain] for chain in own) + MARKER_BITS + TAIL_CYCLES, own)]
    for name in partition_names:
        index = level["partitions"][plain(name)]
        numbers = [PARTITION_CHAINS * index + inner for inner in range(PARTITION_CHAINS)]
        cycles = max(lengths[chain] for chain in numbers) + MARKER_BITS + TAIL_CYCLES
        runs.append(Run(plain(name), [name], cycles, numbers))
    return runs


# Nets that stop each clock group of the top
def clock_groups(module, modules, library, partition_names):
    if not partition_names:
        return []
    with open(os.path.join(ROOT, LEVELS["part"]["design"])) as handle:
        partition_clock = json.load(handle)["clocks"][0]["port"]
    partition = modules[PARTITION]
    connect(partition, library)

    # Stop a partition on the nets right behind its clock port, which every
    # clock path inside passes. Icarus merges the port with the net outside,
    # which all partitions share, so the port itself cannot be forced.
    inner = []
    for instance, pin in partition.loads.get(partition_clock, []):
        net = clock_output(instance, pin)
        if net is None or net in partition.directions:
            raise CheckError(f"{PARTITION}: {partition_clock} reaches {plain(instance.name)}.{pin}, "
                             "behind which its clock cannot be stopped")
        inner.append(net)
    if not inner:
        raise CheckError(f"{PARTITION}: {partition_clock} drives nothing")

    # Take the outputs of the top's clock gates, which must not lead to a partition
    gates = [instance for instance in module.instances if CLOCK_GATE_CELL.match(instance.cell)]
    own = [pin_net(instance, "GCLK") for instance in gates]
    pending = [net for net in own if net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance.cell == PARTITION:
                raise CheckError(f"{module.name}: a clock gate drives {plain(instance.name)}.{pin}")
            following = clock_output(instance, pin)
            if following:
                pending.append(following)

    groups = [("top", [hierarchical(net) for net in own if net])]
    for name in partition_names:
        groups.append((name, [f"{hierarchical(name)}.{hierarchical(net)}" for net in inner]))
    return groups


def clock_output(instance, pin):
    if CLOCK_GATE_CELL.match(instance.cell) and pin == "CLK":
        return pin_net(instance, "GCLK")
    if (BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell)) and pin == "A":
        return pin_net(instance, "Y")
    return None


def cell_thresholds(modules):
    thresholds = {"R"}
    for module in modules.values():
        for instance in module.instances:
            match = re.match(r"^\w+_ASAP7_75t_(\w+)$", instance.cell)
            if match:
                thresholds.add(match.group(1))
    return sorted(thresholds)


# Copy the kit's RVT models for every threshold voltage in use
def write_cell_models(library, thresholds, work):
    paths = []
    sequential = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
    for threshold in thresholds:
        parts = []
        for path in library.model_files:
            with open(path) as handle:
                text = handle.read()
            if "_SEQ_" in os.path.basename(path):
                modules = len(re.findall(r"^module\s+(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R\b", text, re.M))
                text, count = sequential.subn(rf"\1buf #({FLOP_OUTPUT_DELAY_NS}) (\2, \3);", text)
                if count != modules or modules == 0:
                    raise CheckError(f"{path}: delayed {count} flop outputs in {modules} sequential models")
            parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", text))
        target = os.path.join(work, f"cells_{threshold}.v")
        with open(target, "w") as handle:
            handle.write("\n".join(parts))
        paths.append(target)
    return paths


def hierarchical(name):
    return f"{name} " if name.startswith("\\") and " [" not in name else name


def write_bench(module, design, groups, chains, stimulus, work):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    for port in clocks + list(resets) + ["scan_en", "test_mode", "scan_in", "scan_out"]:
        if port not in module.directions:
            raise CheckError(f"{module.name} has no port {port}")
    if len(module.bits("scan_in")) != chains or len(module.bits("scan_out")) != chains:
        raise CheckError(f"{module.name} does not have {chains} scan inputs and outputs")

    # Hold the test controls and resets, tie every other input to 0
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in clocks:
            value = "shift_clock"
        elif port in resets:
            value = resets[port]
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif module.directions[port] == "input":
            value = f"{{{width}{{1'b0}}}}"
        else:
            value = ""
        connections.append(f"    .{port}({value})")

    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    freeze = [
        f"      if (!keep[{index}]) force dut.{path} = 1'b0;"
        for index, (_, paths) in enumerate(groups) for path in paths
    ]
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;

  reg shift_clock = 1'b0;
  reg [{chains - 1}:0] scan_in = {chains}'d0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{len(stimulus) - 1}];
  reg [8*512-1:0] response_name;
  integer cycles;
  integer live;
  integer step;
  integer cycle;
  integer response;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  // Stop every clock group outside the mask
  task freeze(input integer keep);
    begin
{chr(10).join(freeze) if freeze else "      ;"}
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("response=%s", response_name)) begin
      $display("bench: cycles and response must be given");
      $finish;
    end
    if (!$value$plusargs("live=%d", live))
      live = 0;
    step = cycles / 8 > 0 ? cycles / 8 : 1;
    $readmemb("stimulus.txt", stimulus);
    response = $fopen(response_name, "w");
    freeze(live);

    // Sample scan_out just before each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{HALF_PERIOD_NS};
      $fwrite(response, "%b\\n", scan_out);
      shift_clock = 1'b1;
      #{HALF_PERIOD_NS};
      shift_clock = 1'b0;
      if ((cycle + 1) % step == 0) begin
        $display("bench: cycle %0d of %0d", cycle + 1, cycles);
        $fflush;
      end
    end
    $fclose(response);
    $display("bench: done");
    $finish;
  end

endmodule
"""
    path = os.path.join(work, "bench.v")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def run_tool(command, log, work, timeout):
    say(f"running {os.path.basename(command[0])}, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if status != 0:
        with open(log, errors="replace") as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} exited with {status}, see {log}:\n" + "".join(tail))
    say(f"{os.path.basename(command[0])} took {time.time() - started:.1f} s")


def last_progress(path):
    with open(path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.startswith("bench:")]
    return lines[-1] if lines else None


# Run the bench at most four times at once, the longest run first
def run_benches(runs, groups, chains, work):
    pending = sorted(runs, key=lambda run: -run.weight)
    active = []
    started = time.time()
    try:
        while pending or active:
            while pending and len(active) < MAX_PARALLEL_RUNS:
                run = pending.pop(0)
                names = [name for name, _ in groups]
                mask = sum(1 << names.index(name) for name in run.live)
                response = os.path.join(work, f"response_{run.name}.txt")
                if os.path.exists(response):
                    os.remove(response)
                log_path = os.path.join(work, f"simulate_{run.name}.log")
                log = open(log_path, "w")
                command = ["vvp", "-n", "bench.vvp", f"+cycles={run.cycles}",
                           f"+live={mask}", f"+response={response}"]
                process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
                active.append([run, process, log, log_path, None])
                say(f"simulating {run.name}: {run.cycles} cycles, chains {run.chains}")
            time.sleep(1)
            for entry in list(active):
                run, process, log, log_path, shown = entry
                progress = last_progress(log_path)
                if progress and progress != shown:
                    print(f"  {run.name}: {progress}", flush=True)
                    entry[4] = progress
                if process.poll() is None:
                    if time.time() - started > SIMULATION_TIMEOUT_S:
                        raise CheckError(f"simulation ran past {SIMULATION_TIMEOUT_S} s")
                    continue
                log.close()
                active.remove(entry)
                if process.returncode != 0 or progress != "bench: done":
                    raise CheckError(f"simulation {run.name} ended with {process.returncode} before it was done, see {log_path}")
                run.responses = read_responses(os.path.join(work, f"response_{run.name}.txt"), run.cycles, chains)
    finally:
        for run, process, log, _, _ in active:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    say(f"simulations took {time.time() - started:.1f} s")


def read_responses(path, cycles, chains):
    if not os.path.isfile(path):
        raise CheckError(f"the bench wrote no {path}")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        raise CheckError(f"{path} holds {len(rows)} responses for {cycles} cycles")
    for number, row in enumerate(rows):
        if len(row) != chains or not set(row) <= set("01xz"):
            raise CheckError(f"{path}:{number + 1}: '{row}' is not {chains} bits")
    return [[row[chains - 1 - chain] for chain in range(chains)] for row in rows]


def simulate(netlists, library, modules, module, design, partition_names, chains, runs, stimulus, work):
    model_paths = write_cell_models(library, cell_thresholds(modules), work)
    groups = clock_groups(module, modules, library, partition_names)
    bench = write_bench(module, design, groups, chains, stimulus, work)
    memories = [os.path.join(ROOT, path) for path in RAM_MODELS]
    sources = [bench] + [os.path.abspath(path) for path in netlists] + model_paths + memories
    compile_log = os.path.join(work, "compile.log")
    run_tool(["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_bench", "-o", "bench.vvp"] + sources,
             compile_log, work, SIMULATION_TIMEOUT_S)

    # Show what the compiler said, apart from the timing paths that Icarus skips
    with open(compile_log, errors="replace") as handle:
        messages = [line.rstrip() for line in handle if line.strip()]
    skipped = [line for line in messages if "sorry: ifnone with an edge-sensitive path" in line]
    if skipped:
        say(f"iverilog skipped {len(skipped)} timing paths in the kit's specify blocks, which carry no delay here")
    for line in [line for line in messages if line not in skipped][:20]:
        say(f"iverilog: {line}")
    run_benches(runs, groups, chains, work)


# Give every chain a marker of its own, then zeros
def make_stimulus(chains, cycles):
    markers = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        markers.append([generator.randint(0, 1) for _ in range(MARKER_BITS)])
    return [[markers[chain][cycle] if cycle < MARKER_BITS else 0 for chain in range(chains)] for cycle in range(cycles)]


def find_marker(observed, stimulus, chain):
    marker = "".join(str(stimulus[cycle][chain]) for cycle in range(MARKER_BITS))
    inverted = marker.translate(str.maketrans("01", "10"))
    text = "".join(observed)
    for offset in range(len(text) - MARKER_BITS + 1):
        window = text[offset:offset + MARKER_BITS]
        if window == marker:
            return offset, 0
        if window == inverted:
            return offset, 1
    return None, None


def judge(chains, expected, runs, stimulus, failures):
    results = {}
    for run in runs:
        for chain in run.chains:
            observed = [row[chain] for row in run.responses]
            end = run.cycles
            offset, polarity = find_marker(observed, stimulus, chain)
            length, parity = expected.get(chain, (None, None))
            if length is None:
                seen = "never seen" if offset is None else f"seen after {offset} cycles"
                results[chain] = f"marker {seen}, no expectation"
                failures.append(f"chain {chain}: the trace failed, so nothing is compared (marker {seen})")
                continue
            wrong = [cycle for cycle in range(length, end) if observed[cycle] != str(stimulus[cycle - length][chain] ^ parity)]
            if not wrong:
                results[chain] = "pass"
            elif offset is None:
                counts = ", ".join(f"{observed.count(value)} {value}" for value in "01xz" if value in observed)
                results[chain] = "marker never seen"
                failures.append(f"chain {chain}: marker never seen at scan_out[{chain}] ({counts})")
            else:
                sense = "inverted" if polarity else "true"
                results[chain] = f"marker {sense} after {offset}"
                failures.append(
                    f"chain {chain}: marker {sense} after {offset} cycles, expected "
                    f"{'inverted' if parity else 'true'} after {length} ({len(wrong)} wrong cycles from {wrong[0]})")
    return results


# Levels

def check_level(args):
    level = LEVELS[args.level]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    failures = []
    chains = level["chains"]
    say(f"{args.level} level, {chains} chains, work folder {args.work}")

    # Read the netlists and the stitch reports
    netlists = [args.netlist]
    modules = read_netlist(args.netlist)
    if level["partitions"]:
        if not args.part_netlist or not args.part_stitch_log:
            raise CheckError("the top needs the partition's netlist and stitch report")
        netlists.append(args.part_netlist)
        for name, module in read_netlist(args.part_netlist).items():
            if name in modules:
                raise CheckError(f"module {name} is in both netlists")
            modules[name] = module
    if level["module"] not in modules:
        raise CheckError(f"{args.netlist} has no module {level['module']}")
    module = modules[level["module"]]
    library = Library(modules)
    with open(os.path.join(ROOT, level["design"])) as handle:
        design = json.load(handle)
    lengths, endings = read_stitch_report(args.stitch_log, sorted(level["own_chains"]))
    if level["partitions"]:
        part_lengths, _ = read_stitch_report(args.part_stitch_log, range(PARTITION_CHAINS))
        for index in level["partitions"].values():
            for inner in range(PARTITION_CHAINS):
                lengths[PARTITION_CHAINS * index + inner] = part_lengths[inner]
                endings[PARTITION_CHAINS * index + inner] = None

    # Trace the partition's chains first when it is a macro here
    partition_chains = {}
    if level["partitions"]:
        if PARTITION not in modules:
            raise CheckError(f"{args.part_netlist} has no module {PARTITION}")
        partition_chains = trace_module(modules[PARTITION], library, range(PARTITION_CHAINS), [], failures)
        for chain in partition_chains.values():
            if chain.error:
                failures.append(f"{PARTITION}: {chain.error}")

    # Trace this level's chains
    connect(module, library)
    traced = {number: trace_chain(module, library, number, partition_chains) for number in range(chains)}
    check_coverage(module, traced, level["exclude"], failures)
    partition_names = sorted(
        (instance.name for instance in module.instances if instance.cell == PARTITION), key=plain)
    if [plain(name) for name in partition_names] != sorted(level["partitions"]):
        raise CheckError(f"{module.name} holds partitions {[plain(name) for name in partition_names]}, "
                         f"expected {sorted(level['partitions'])}")
    expected = {}
    for number, chain in traced.items():
        if chain.error:
            failures.append(chain.error)
            continue
        wanted = []
        if number not in level["own_chains"]:
            index = number // PARTITION_CHAINS
            wanted = [(name, number % PARTITION_CHAINS) for name, place in level["partitions"].items() if place == index]
        if chain.partitions != wanted:
            failures.append(f"chain {number} runs through {chain.partitions or 'no partition'}, expected {wanted or 'none'}")
        if chain.length != lengths[number]:
            failures.append(f"chain {number}: traced {chain.length} flops, the stitch report has {lengths[number]}")
        last = plain(chain.flops[-1].name) if chain.flops else None
        if endings.get(number) and last != endings[number]:
            failures.append(f"chain {number} ends on {last}, the stitch report on {endings[number]}")
        domain = level["own_chains"].get(number)
        strangers = [flop for flop in chain.flops if domain and clock_port(module, flop) != domain]
        if strangers:
            failures.append(f"chain {number}: {len(strangers)} flops are not clocked from {domain}, "
                            f"first {plain(strangers[0].name)} from {clock_port(module, strangers[0])}")
        expected[number] = (chain.length, chain.parity)
    say(f"traced {len(expected)} of {chains} chains in {time.time() - started:.1f} s")

    # Shift a marker through every chain
    sizes = {number: expected[number][0] if number in expected else lengths[number] for number in range(chains)}
    runs = plan_runs(level, sizes, partition_names)
    flops = {"top": len(sort_flops(module, [])[0])}
    if partition_names:
        flops.update({name: len(sort_flops(modules[PARTITION], [])[0]) for name in partition_names})
    for run in runs:
        run.weight = run.cycles * sum(flops.get(name, 0) for name in run.live or ["top"])
    stimulus = make_stimulus(chains, max(run.cycles for run in runs))
    say(f"shifting at {1000 / (2 * HALF_PERIOD_NS):.0f} MHz in {len(runs)} runs")
    simulate(netlists, library, modules, module, design, partition_names, chains, runs, stimulus, work)
    results = judge(chains, expected, runs, stimulus, failures)

    # Report
    print(f"{'chain':>5}  {'traced':>6}  {'stitch':>6}  {'output':<8}  result")
    for number in range(chains):
        length, parity = expected.get(number, (None, None))
        sense = "-" if parity is None else ("inverted" if parity else "true")
        traced_text = "-" if length is None else str(length)
        print(f"{number:>5}  {traced_text:>6}  {lengths[number]:>6}  {sense:<8}  {results.get(number, 'not run')}")
    for failure in failures:
        say(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"{verdict} {args.level} level, {chains} chains, {len(failures)} failures, {time.time() - started:.0f} s")
    return 1 if failures else 0


# Netlists from databases

def write_netlist(odb, out, case, work):
    if not os.path.isfile(odb):
        raise CheckError(f"database {odb} not found")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "write_netlist.tcl")
    apply_case = ""
    if case:
        apply_case = f'puts "Applying {case}"\nsource {{{os.path.abspath(case)}}}\n'
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{os.path.abspath(odb)}}}
set block [ord::get_db_block]
{apply_case}
# Leave out cells without signal pins
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{ [$mterm getSigType] ni {{POWER GROUND}} }} {{
        set signal 1
      }}
    }}
    if {{ !$signal }} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{os.path.abspath(out)}}}
""")
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(work, "write_netlist.log")
    say(f"writing {out} from {odb}" + (f" with {case}" if case else ""))
    run_tool(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script], log, work, 600)
    if not os.path.isfile(out):
        raise CheckError(f"openroad wrote no netlist, see {log}")


def selftest(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cases = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "scan_*.tcl")))
    if not cases:
        raise CheckError("no cases tests/cases/scan_*.tcl")
    failed = 0

    # Spoil the partition once a case, and add a netlist that is missing
    prepared = []
    for case in cases:
        name = os.path.basename(case)[:-4]
        case_work = os.path.join(work, name)
        netlist = os.path.join(case_work, "brt_part.v")
        with open(case) as handle:
            found = re.search(r"^# Expected failure: (.+)$", handle.read(), re.M)
        if not found:
            say(f"selftest: {name} names no expected failure")
            failed += 1
            continue
        try:
            write_netlist(args.odb, netlist, case, case_work)
        except CheckError as error:
            say(f"selftest: {name} could not be prepared: {error}")
            failed += 1
            continue
        prepared.append((name, netlist, found.group(1).strip()))
    missing = os.path.join(work, "scan_missing_netlist", "brt_part.v")
    os.makedirs(os.path.dirname(missing), exist_ok=True)
    if os.path.exists(missing):
        os.remove(missing)
    prepared.append(("scan_missing_netlist", missing, "netlist .* not found"))

    # Run the checks side by side, each with a simulation of its own
    pending = list(prepared)
    active = []
    while pending or active:
        while pending and len(active) < MAX_PARALLEL_RUNS:
            name, netlist, expected = pending.pop(0)
            case_work = os.path.dirname(netlist)
            log_path = os.path.join(case_work, "check.log")
            log = open(log_path, "w")
            command = [sys.executable, os.path.abspath(__file__), "check", "--level", "part", "--netlist", netlist,
                       "--stitch-log", args.stitch_log, "--work", case_work]
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
            active.append((name, expected, process, log, log_path))
            say(f"selftest: {name}: running the check, expecting '{expected}'")
        time.sleep(1)
        for entry in list(active):
            name, expected, process, log, log_path = entry
            if process.poll() is None:
                continue
            log.close()
            active.remove(entry)
            with open(log_path) as handle:
                hits = [line.strip() for line in handle if "FAIL" in line and re.search(expected, line)]
            if process.returncode != 0 and hits:
                say(f"selftest: {name} detected: {hits[0]}")
            else:
                say(f"selftest: {name} NOT detected (exit {process.returncode}, see {log_path})")
                failed += 1
    total = len(cases) + 1
    say(f"selftest: {total - failed} of {total} bad inputs detected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan-shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--level", choices=sorted(LEVELS), required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--part-netlist")
    check.add_argument("--stitch-log", required=True)
    check.add_argument("--part-stitch-log")
    check.add_argument("--work", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--odb", required=True)
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--case")
    test = commands.add_parser("selftest")
    test.add_argument("--odb", required=True)
    test.add_argument("--stitch-log", required=True)
    test.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        if args.command == "check":
            return check_level(args)
        if args.command == "netlist":
            write_netlist(args.odb, args.out, args.case, os.path.dirname(os.path.abspath(args.out)))
            return 0
        return selftest(args)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except (OSError, subprocess.SubprocessError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

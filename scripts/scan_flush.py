#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

SPARE_NAME = re.compile(r"^spare[0-9]+_")

SHIFT_PERIOD_NS = 40.0
CLOCK_TO_Q_NS = 0.1
WINDOW_BITS = 64
COMPILE_TIMEOUT_S = 1800
SIMULATION_TIMEOUT_S = 7200

CLOCK_PORTS = ("clk_core", "clk_axi")
HIGH_PORTS = ("rst_core_n", "rst_axi_n", "scan_en", "test_mode")

# Chain count, clock and partition of each chain
LEVELS = {
    "blm_channel": {"chains": 4, "clock": lambda chain: "clk_core", "instance": lambda chain: None},
    "blm_top": {
        "chains": 21,
        "clock": lambda chain: "clk_axi" if chain == 20 else "clk_core",
        "instance": lambda chain: f"u_channel{chain // 4}" if chain < 16 else None,
    },
}


class ScanError(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


def bit_label(bit):
    name, index = bit
    if name == "#":
        return f"1'b{index}"
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


# Verilog netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATIONS = {"wire", "tri", "wand", "wor", "tri0", "tri1", "supply0", "supply1", "reg"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [(port, None)]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name[1:] if name.startswith("\\") else name
        self.connections = []
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "unexpected character")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                self.tokens.append((kind, match.group(), match.start()))
        if position != len(self.text):
            self.fail_at(position, "unexpected character")
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        return self.tokens[min(self.index + offset, len(self.tokens) - 1)]

    def take(self, text=None):
        token = self.tokens[self.index]
        if text is not None and token[1] != text:
            self.fail_at(token[2], f"expected '{text}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] == "escaped":
            plain = token[1][1:]
            return plain if SIMPLE_NAME.fullmatch(plain) else token[1]
        if token[0] != "name":
            self.fail_at(token[2], f"expected a name, found '{token[1]}'")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail_at(token[2], f"expected an integer, found '{token[1]}'")
        return int(token[1])

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token[0] == "end":
                self.fail_at(token[2], "unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(token[1], 0)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] not in ("module", "macromodule"):
                self.fail_at(token[2], f"expected a module, found '{token[1]}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take()
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module, header=True)
                else:
                    module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            token = self.peek()
            if token[0] == "end":
                self.fail_at(token[2], f"module {module.name} has no endmodule")
            if token[1] in DIRECTIONS or token[1] in DECLARATIONS:
                self.declaration(module)
            elif token[1] == "assign":
                self.assignment(module)
            elif token[0] in ("name", "escaped"):
                self.instances(module)
            else:
                self.fail_at(token[2], f"unsupported statement '{token[1]}'")
        self.take()
        return module

    def declaration(self, module, header=False):
        kind = self.take()[1]
        while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if kind in DIRECTIONS:
                module.directions[name] = kind
                if header:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                self.fail_at(self.peek()[2], "net initialisers are not supported")
            if self.peek()[1] != ",":
                break
            if header and self.peek(1)[1] in DIRECTIONS:
                return
            self.take()
        if not header:
            self.take(";")

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = fit(right, len(left))
            module.assigns.extend(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def instances(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        while True:
            instance = Instance(cell, self.identifier())
            if self.peek()[1] == "[":
                self.fail_at(self.peek()[2], "instance arrays are not supported")
            self.take("(")
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take()
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.connections.append((pin, bits))
                else:
                    instance.connections.append((position, self.expression(module)))
                position += 1
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
            module.instances.append(instance)
            if self.peek()[1] != ",":
                break
            self.take()
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return module.port_bits(name)

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek()[1] == ",":
            self.take()
            bits = bits + self.expression(module)
        return bits


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [("#", digit) for digit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[value[0].lower()]
    digits = value[1:].lower()
    if base == 0:
        bits = [("#", digit) for digit in format(int(digits), "b")]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([("#", "z" if digit == "?" else digit)] * base)
            else:
                bits.extend(("#", b) for b in format(int(digit, 16), f"0{base}b"))
    width = int(size) if size else max(len(bits), 32)
    return fit(bits, width)


def fit(bits, width):
    if len(bits) >= width:
        return bits[len(bits) - width:]
    return [("#", "0")] * (width - len(bits)) + bits


# Kit cell models

DECLARATION_LINE = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);", re.M)
PRIMITIVE_LINE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
MODULE_BLOCK = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)


class Cell:
    def __init__(self, name, directions, ranges, body=""):
        self.name = name
        self.directions = directions
        self.ranges = ranges
        function = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
        primitives = PRIMITIVE_LINE.findall(function)
        inputs = [pin for pin, kind in directions.items() if kind == "input"]
        outputs = [pin for pin, kind in directions.items() if kind == "output"]
        self.kind = "logic"
        self.input = inputs[0] if inputs else None
        self.output = outputs[0] if outputs else None
        if len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1:
            gate, output, source = primitives[0]
            if output == self.output and source == self.input:
                self.kind = "buffer" if gate == "buf" else "inverter"
        elif "ihp_dff" in function:
            self.kind = "scan_flop" if "SCD" in directions and "SCE" in directions else "flop"
        elif "GCLK" in outputs:
            self.kind = "clock_gate"
        elif not inputs and len(outputs) == 1:
            self.kind = "tie"

    def pin_bits(self, pin):
        if pin not in self.ranges:
            return [pin]
        msb, lsb = self.ranges[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def read_kit_cells(paths):
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in MODULE_BLOCK.finditer(text):
            cells[match.group(1)] = Cell(match.group(1), *declarations(match.group(0)), match.group(0))
    return cells


def module_cell(module):
    cell = Cell(module.name, dict(module.directions), dict(module.ranges))
    cell.kind = "module"
    cell.port_order = list(module.ports)
    return cell


# Connectivity of one module

class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_nets = {}
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.port_bits(port):
                net = self.find(bit)
                self.port_nets[bit_label(bit)] = net
                if direction in ("input", "inout"):
                    self.drivers[net].append(("port", bit_label(bit)))
                if direction in ("output", "inout"):
                    self.loads[net].append(("port", bit_label(bit)))
        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise ScanError(f"{module.name}: no model or netlist for cell {instance.cell} ({instance.name})")
            order = getattr(cell, "port_order", list(cell.directions))
            for pin, bits in instance.connections:
                if isinstance(pin, int):
                    if pin >= len(order):
                        raise ScanError(f"{module.name}: {instance.name} has too many connections")
                    pin = order[pin]
                if pin not in cell.directions:
                    raise ScanError(f"{module.name}: {instance.name} connects {pin}, which {cell.name} lacks")
                labels = cell.pin_bits(pin)
                if bits and len(bits) != len(labels):
                    bits = fit(bits, len(labels))
                for label, bit in zip(labels, bits):
                    net = self.find(bit)
                    instance.pins[label] = net
                    direction = cell.directions[pin]
                    if direction in ("output", "inout"):
                        self.drivers[net].append((instance, label))
                    if direction in ("input", "inout"):
                        self.loads[net].append((instance, label))
        for net in list(self.drivers) + list(self.loads):
            if net[0] == "#" and not self.drivers[net]:
                self.drivers[net].append(("constant", net[1]))
        self.sources = {}

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # Keep constants and ports as the names of merged nets
        if right[0] == "#" or (right[0] in self.module.directions and left[0] not in self.module.directions):
            left, right = right, left
        self.parent[right] = left

    def kind(self, instance):
        return self.cells[instance.cell].kind

    def source(self, net, through_gates=False):
        key = (net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inverted = False
        seen = set()
        result = None
        while result is None:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or net in seen:
                result = (f"{len(drivers)} drivers on {bit_label(net)}", inverted)
                break
            seen.add(net)
            owner, pin = drivers[0]
            if owner in ("port", "constant"):
                result = (pin if owner == "port" else f"constant {pin}", inverted)
                break
            kind = self.kind(owner)
            cell = self.cells[owner.cell]
            if kind in ("buffer", "inverter"):
                net = owner.pins.get(cell.input)
                inverted ^= kind == "inverter"
                if net is None:
                    result = (f"{owner.name} has no input", inverted)
            elif kind == "clock_gate" and through_gates and pin == "GCLK":
                net = owner.pins.get("CLK")
                if net is None:
                    result = (f"{owner.name} has no clock", inverted)
            else:
                result = (f"{owner.name}/{pin}", inverted)
        self.sources[key] = result
        return result

    # Return True when a constant or a tie cell drives the net, through buffers
    def tied(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            owner, _ = drivers[0]
            if owner == "constant":
                return True
            if owner == "port":
                return False
            kind = self.kind(owner)
            if kind == "tie":
                return True
            if kind not in ("buffer", "inverter"):
                return False
            net = owner.pins.get(self.cells[owner.cell].input)
        return False


# Chain tracing

class Chain:
    def __init__(self):
        self.end = None
        self.elements = []
        self.length = 0
        self.inverted = False
        self.clocks = set()
        self.problems = []
        self.routes = []
        self.enable_faults = []

    @property
    def complete(self):
        return self.end is not None and not self.problems


class Level:
    def __init__(self, module, cells, children):
        self.module = module
        self.net = Connectivity(module, cells)
        self.children = children
        self.chains = []
        self.scan_flops = [i for i in module.instances if cells[i.cell].kind == "scan_flop"]
        self.plain_flops = [i for i in module.instances if cells[i.cell].kind == "flop"]
        self.child_instances = [i for i in module.instances if i.cell in children]
        for index in range(len(module.port_bits("scan_in")) if "scan_in" in module.directions else 0):
            chain = self.trace(index)
            if chain.enable_faults:
                count = len(chain.enable_faults)
                chain.problems.append(f"has {count} scan enables not from scan_en, first {chain.enable_faults[0]}")
            self.chains.append(chain)
        used = {id(element) for chain in self.chains for element in chain.elements}

        # Spare flops for metal changes stay off the chains with their clock tied
        self.spares = []
        self.orphans = []
        for flop in self.scan_flops:
            if id(flop) in used:
                continue
            if SPARE_NAME.match(flop.name) and self.net.tied(flop.pins.get("CLK")):
                self.spares.append(flop.name)
            else:
                self.orphans.append(flop.name)
        for instance in self.child_instances:
            child = children[instance.cell]
            taken = {route[1] for chain in self.chains for route in chain.routes if route[0] is instance}
            for index, child_chain in enumerate(child.chains):
                if index not in taken:
                    self.orphans.append(f"{instance.name} chain {index} ({child_chain.length} flops)")

    # Follow buffers and inverters from a chain element to the next scan inputs
    def sinks(self, starts):
        found = []
        problems = []
        queue = deque(starts)
        seen = {net for net, _ in starts}
        while queue:
            net, inverted = queue.popleft()
            drivers = self.net.drivers.get(net, [])
            if len(drivers) > 1:
                names = ", ".join(f"port {d[1]}" if d[0] == "port" else f"{d[0].name}/{d[1]}" for d in drivers)
                problems.append(f"{bit_label(net)} has {len(drivers)} drivers ({names})")
            for owner, pin in self.net.loads.get(net, []):
                if owner == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                kind = self.net.kind(owner)
                cell = self.net.cells[owner.cell]
                if kind in ("buffer", "inverter"):
                    following = owner.pins.get(cell.output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", owner, inverted))
                elif owner.cell in self.children and pin.startswith("scan_in["):
                    found.append(("child", owner, inverted, int(pin[8:-1])))
        return found, problems

    def trace(self, index):
        label = f"scan_in[{index}]"
        chain = Chain()
        starts = [(self.net.port_nets[label], False)]
        visited = set()
        last = label
        while True:
            found, problems = self.sinks(starts)
            chain.problems.extend(problems)
            if not found:
                chain.problems.append(f"ends after {last} without reaching a scan_out")
                return chain
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found)
                chain.problems.append(f"forks after {last} into {names}")
                return chain
            item = found[0]
            chain.inverted ^= item[2]
            if item[0] == "port":
                chain.end = item[1]
                if chain.end != f"scan_out[{index}]":
                    chain.problems.append(f"reaches {chain.end}, not scan_out[{index}]")
                return chain
            owner = item[1]
            if id(owner) in visited:
                chain.problems.append(f"loops back to {owner.name}")
                return chain
            visited.add(id(owner))
            if item[0] == "flop":
                self.check_flop(chain, owner)
                chain.elements.append(owner)
                chain.length += 1
                starts = [(owner.pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in owner.pins]
                last = owner.name
                continue
            child = self.children[owner.cell]
            segment = child.chains[item[3]]
            chain.routes.append((owner, item[3]))
            chain.elements.append((owner, item[3]))
            if not segment.complete:
                chain.problems.append(f"enters {owner.name} chain {item[3]}, which is broken")
                return chain
            self.check_child(chain, owner, segment)
            chain.length += segment.length
            chain.inverted ^= segment.inverted
            out = owner.pins.get(segment.end)
            if out is None:
                chain.problems.append(f"{owner.name}/{segment.end} is not connected")
                return chain
            starts = [(out, False)]
            last = f"{owner.name}/{segment.end}"

    def check_flop(self, chain, flop):
        enable, inverted = self.net.source(flop.pins.get("SCE", ("#", "z")))
        if enable != "scan_en" or inverted:
            chain.enable_faults.append(f"{flop.name}/SCE from {'~' if inverted else ''}{enable}")
        clock, inverted = self.net.source(flop.pins.get("CLK", ("#", "z")), through_gates=True)
        chain.clocks.add(("~" if inverted else "") + clock)

    def check_child(self, chain, instance, segment):
        enable, inverted = self.net.source(instance.pins.get("scan_en", ("#", "z")))
        if enable != "scan_en" or inverted:
            chain.enable_faults.append(f"{instance.name}/scan_en from {'~' if inverted else ''}{enable}")
        for clock in segment.clocks:
            polarity = clock.startswith("~")
            pin = clock.lstrip("~")
            if pin not in instance.pins:
                chain.clocks.add(f"{instance.name}/{pin}")
                continue
            root, inverted = self.net.source(instance.pins[pin], through_gates=True)
            chain.clocks.add(("~" if inverted ^ polarity else "") + root)


def check_level(level, name):
    expected = LEVELS[name]
    if len(level.chains) != expected["chains"]:
        raise ScanError(f"{name} has {len(level.chains)} scan_in ports, not {expected['chains']}")
    for index, chain in enumerate(level.chains):
        clock = expected["clock"](index)
        if chain.clocks and chain.clocks != {clock}:
            chain.problems.append(f"clocked by {', '.join(sorted(chain.clocks))}, expected {clock} alone")
        instance = expected["instance"](index)
        if instance is not None and chain.end is not None:
            names = {route[0].name for route in chain.routes}
            if names != {instance}:
                chain.problems.append(f"passes {', '.join(sorted(names)) or 'no partition'}, expected {instance}")
        if chain.end is not None and chain.length == 0:
            chain.problems.append("holds no scan flop")


# Shift patterns

# Start every pattern with 1110 and the chain number, then repeat 0011. The
# body never holds three ones, so a chain off its traced length by any number
# of flops shows the marker in the wrong cycle.
def marked_pattern(index, length):
    marker = [1, 1, 1, 0] + [(index >> bit) & 1 for bit in range(4, -1, -1)] + [0]
    body = [0, 0, 1, 1] * (length // 4 + 1)
    return (marker + body)[:length]


def shift_sensitive(pattern, chain_length):
    for offset in range(1, chain_length + 1):
        if all(pattern[k] == pattern[k + offset] for k in range(WINDOW_BITS)):
            return False
    return True


# Simulation

TESTBENCH = """`timescale 1ns/10ps
module scan_flush_tb;
  localparam CHAINS = {chains};
  localparam CYCLES = {cycles};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'bx}}}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] drive [0:CYCLES-1];
  reg [CHAINS-1:0] expected [0:CYCLES-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer failures;

  always #{half_period} clock = ~clock;

  {module} dut (
{connections}
  );

  initial begin
    $readmemb("{drive_file}", drive);
    $readmemb("{expected_file}", expected);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Compare each output with the pattern, then drive the next bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
      scan_in = drive[cycle];
      if (cycle % 256 == 0)
        $display("scan_flush_tb: cycle %0d of %0d", cycle, CYCLES);
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_flush_tb: chain %0d checked %0d errors %0d first %0d",
               chain, checked[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failures = failures + 1;
    end
    if (failures == 0)
      $display("scan_flush_tb: PASS");
    else
      $display("scan_flush_tb: FAIL in %0d chains", failures);
    $finish;
  end
endmodule
"""


def write_cell_models(kit_path, out_path):
    with open(kit_path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    wrappers = []

    def rewrite(match):
        body = match.group(0)
        name = match.group(1)
        cell = Cell(name, *declarations(body), body)

        # Drop the timing and feed each delayed_ signal from its pin. Every
        # kit delay is zero, Icarus rejects ifnone on edge paths, and Icarus
        # before version 13 leaves the delayed_ signals of timing checks undriven.
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        pins = sorted({pin for pin in re.findall(r"\bdelayed_(\w+)", body) if cell.directions.get(pin) == "input"})
        feeds = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
        body = re.sub(r"endmodule$", feeds + "endmodule", body)
        if cell.kind not in ("flop", "scan_flop"):
            return body

        # Rename each flip-flop model and wrap it with a clock-to-Q delay.
        # The zero-delay models otherwise race against clock buffers, and a
        # flop whose clock passes more buffers can capture its neighbour's new value.
        pins = list(cell.directions)
        outputs = [pin for pin in pins if cell.directions[pin] == "output"]
        lines = ["`timescale 1ns/10ps", f"module {name} ({', '.join(pins)});"]
        for pin in pins:
            lines.append(f"  {cell.directions[pin]} {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_model;")
        connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {name}_model model ({connections});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_Q_NS} {pin} = {pin}_model;")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
        return re.sub(rf"^module\s+{name}\b", f"module {name}_model", body)

    text = MODULE_BLOCK.sub(rewrite, text)
    with open(out_path, "w", encoding="utf-8") as handle:
        handle.write(text + "\n\n" + "\n\n".join(wrappers) + "\n")


def declarations(body):
    directions = {}
    ranges = {}
    for kind, msb, lsb, names in DECLARATION_LINE.findall(body):
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                directions[name] = kind
                if msb:
                    ranges[name] = (int(msb), int(lsb))
    return directions, ranges


def testbench_connections(module):
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.port_bits(port))
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in CLOCK_PORTS:
            value = "clock"
        elif port in HIGH_PORTS:
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        lines.append(f"    .{port}({value})")
    return ",\n".join(lines)


def sram_files(sram_folder, names):
    files = []
    defined = {}
    for entry in sorted(os.listdir(sram_folder)):
        if entry.endswith(".v"):
            path = os.path.join(sram_folder, entry)
            with open(path, encoding="utf-8", errors="replace") as handle:
                for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M):
                    defined.setdefault(name, path)
    pending = list(names)
    while pending:
        name = pending.pop()
        path = defined.get(name)
        if path is None:
            raise ScanError(f"no SRAM model for {name} in {sram_folder}")
        if path in files:
            continue
        files.append(path)
        with open(path, encoding="utf-8", errors="replace") as handle:
            body = handle.read()
        for used in re.findall(r"^\s*(SRAM_\w+)\s*(?:#|\w)", body, flags=re.M):
            if used not in pending and defined.get(used) not in files:
                pending.append(used)
    return files


def simulate(level, module, netlists, cells_used, kit, out):
    chains = level.chains
    longest = max(chain.length for chain in chains if chain.end is not None)
    cycles = longest + WINDOW_BITS + 8

    # Write the drive and expected bits of every chain, one cycle a line
    patterns = []
    for index, chain in enumerate(chains):
        pattern = marked_pattern(index, cycles)
        if chain.end is not None and not shift_sensitive(pattern, chain.length):
            raise ScanError(f"the pattern of chain {index} cannot tell its length")
        patterns.append(pattern)
    drive_file = os.path.join(out, "drive.mem")
    expected_file = os.path.join(out, "expected.mem")
    with open(drive_file, "w") as drive, open(expected_file, "w") as expected:
        for cycle in range(cycles):
            drive_bits = []
            expected_bits = []
            for index in reversed(range(len(chains))):
                chain = chains[index]
                drive_bits.append(str(patterns[index][cycle]))
                if chain.end is None or cycle < chain.length:
                    expected_bits.append("x")
                else:
                    expected_bits.append(str(patterns[index][cycle - chain.length] ^ chain.inverted))
            drive.write("".join(drive_bits) + "\n")
            expected.write("".join(expected_bits) + "\n")

    # Write the testbench and the cell models
    testbench = os.path.join(out, "scan_flush_tb.v")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.format(
            chains=len(chains), cycles=cycles, half_period=SHIFT_PERIOD_NS / 2, module=module.name,
            connections=testbench_connections(module), drive_file=drive_file, expected_file=expected_file))
    cell_models = os.path.join(out, "cells.v")
    write_cell_models(os.path.join(kit["cells"], "sg13g2_stdcell.v"), cell_models)
    memories = sram_files(kit["sram"], sorted(name for name in cells_used if name.startswith("RM_")))

    # Compile with Icarus
    program = os.path.join(out, "scan_flush.vvp")
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", program, testbench,
               *netlists, cell_models, os.path.join(kit["cells"], "sg13g2_udp.v"), *memories]
    say(f"compiling {len(netlists)} netlist(s), {len(memories)} SRAM model file(s), {cycles} cycles")
    log = os.path.join(out, "compile.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=COMPILE_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ScanError(f"iverilog did not finish: {error}")
    if result.returncode != 0 or not os.path.exists(program):
        raise ScanError(f"iverilog failed with code {result.returncode}, see {log}")

    # Run, keeping the log
    say(f"simulating {cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns")
    log = os.path.join(out, "sim.log")
    results = {}
    verdict = None
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, cwd=out)
        except OSError as error:
            raise ScanError(f"vvp did not start: {error}")
        for line in process.stdout:
            handle.write(line)
            line = line.strip()
            if line.startswith("scan_flush_tb: cycle"):
                say(line.split(": ", 1)[1])
            match = re.match(r"scan_flush_tb: chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
            if line in ("scan_flush_tb: PASS",) or line.startswith("scan_flush_tb: FAIL"):
                verdict = line.split(": ", 1)[1]
        try:
            code = process.wait(timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise ScanError("vvp did not finish in time")
    if code != 0:
        raise ScanError(f"vvp failed with code {code}, see {log}")
    if verdict is None:
        raise ScanError(f"no verdict in {log}")
    if len(results) != len(chains):
        raise ScanError(f"{log} reports {len(results)} chains, expected {len(chains)}")
    return results, verdict, cycles


# Command line

def read_netlist(path):
    if not os.path.isfile(path):
        raise ScanError(f"netlist {path} does not exist")
    say(f"reading {path}")
    return Parser(path).modules()


def report_spares(level, name):
    if level.spares:
        sample = ", ".join(level.spares[:3])
        say(f"{len(level.spares)} spare scan flops of {name} outside the chains, clock tied ({sample})")


def polarity(chain):
    return "inverted" if chain.inverted else "true"


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a gate-level netlist.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--channel-netlist", help="netlist of blm_channel, for the top")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and logs")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except ScanError as error:
        say(f"error: {error}")
        say("FAIL")
        return 1


def run(arguments):
    kit = {
        "cells": os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog"),
        "sram": os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog"),
    }
    for folder in kit.values():
        if not os.path.isdir(folder):
            raise ScanError(f"kit folder {folder} does not exist (set PDK_ROOT)")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Read the kit's cell headers and the netlists
    cell_files = [os.path.join(kit["cells"], "sg13g2_stdcell.v")]
    cell_files += [os.path.join(kit["sram"], entry) for entry in sorted(os.listdir(kit["sram"]))
                   if entry.startswith("RM_IHPSG13_") and "core" not in entry]
    cells = read_kit_cells(cell_files)
    netlists = [arguments.netlist]
    modules = read_netlist(arguments.netlist)
    if arguments.level == "blm_top":
        if not arguments.channel_netlist:
            raise ScanError("the top needs --channel-netlist")
        channel_modules = read_netlist(arguments.channel_netlist)
        if "blm_channel" not in channel_modules:
            raise ScanError(f"{arguments.channel_netlist} has no module blm_channel")
        modules["blm_channel"] = channel_modules["blm_channel"]
        netlists.append(arguments.channel_netlist)
    if arguments.level not in modules:
        raise ScanError(f"{arguments.netlist} has no module {arguments.level}")
    for module in modules.values():
        cells[module.name] = module_cell(module)

    # Trace the partition first, then the level itself
    children = {}
    if arguments.level == "blm_top":
        say("tracing blm_channel")
        channel = Level(modules["blm_channel"], cells, {})
        check_level(channel, "blm_channel")
        for index, chain in enumerate(channel.chains):
            state = "ok" if chain.complete else "; ".join(chain.problems)
            say(f"  blm_channel chain {index}: {chain.length} flops, {state}")
        report_spares(channel, "blm_channel")
        children["blm_channel"] = channel
    say(f"tracing {arguments.level}")
    level = Level(modules[arguments.level], cells, children)
    check_level(level, arguments.level)

    # Record the order of every chain
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for index, chain in enumerate(level.chains):
            handle.write(f"chain {index}: {chain.length} flops, end {chain.end}, {polarity(chain)}\n")
            for element in chain.elements:
                if isinstance(element, tuple):
                    length = children[element[0].cell].chains[element[1]].length
                    handle.write(f"  {element[0].name} chain {element[1]} ({length} flops)\n")
                else:
                    handle.write(f"  {element.name}\n")
            for problem in chain.problems:
                handle.write(f"  problem: {problem}\n")
        for name in level.spares:
            handle.write(f"spare outside the chains, clock tied: {name}\n")

    failures = []
    if level.orphans:
        sample = ", ".join(level.orphans[:3])
        failures.append(f"{len(level.orphans)} scan flops or partition chains on no chain ({sample})")
    all_flops = len(level.scan_flops) + sum(len(children[i.cell].scan_flops) for i in level.child_instances)
    all_spares = len(level.spares) + sum(len(children[i.cell].spares) for i in level.child_instances)
    say(f"{all_flops} scan flops, {len(level.plain_flops)} flops without scan at {arguments.level}")
    report_spares(level, arguments.level)
    if level.plain_flops:
        sample = ", ".join(flop.name for flop in level.plain_flops[:3])
        failures.append(f"{len(level.plain_flops)} flops without scan ({sample})")

    results = {}
    cycles = 0
    if not arguments.trace_only and any(chain.end is not None for chain in level.chains):
        used = {instance.cell for module in modules.values() for instance in module.instances}
        try:
            results, verdict, cycles = simulate(level, modules[arguments.level], netlists, used, kit, out)
            say(f"testbench verdict {verdict}")
        except ScanError as error:
            say(f"error: {error}")
            failures.append("simulation")

    # Report every chain
    say(f"{'chain':>5} {'length':>6} {'output':>8} {'clock':>9}  trace  shift")
    for index, chain in enumerate(level.chains):
        trace = "ok" if chain.complete else "FAIL"
        shift = "-"
        if index in results and chain.end is not None:
            checked, errors, first = results[index]
            shift = "ok"
            if errors or not checked:
                shift = f"FAIL ({errors} of {checked} bits wrong from cycle {first})"
        clocks = ",".join(sorted(chain.clocks)) or "-"
        say(f"{index:>5} {chain.length:>6} {polarity(chain):>8} {clocks:>9}  {trace:5}  {shift}")
        for problem in chain.problems:
            say(f"      chain {index} {problem}")
        if not chain.complete:
            failures.append(f"chain {index} trace")
        elif not arguments.trace_only and shift != "ok" and "simulation" not in failures:
            failures.append(f"chain {index} shift")

    if failures:
        say(f"FAIL {arguments.level}: " + "; ".join(failures))
        return 1
    shifted = "traced only" if arguments.trace_only else f"{cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns"
    say(f"PASS {arguments.level}: {len(level.chains)} chains, {all_flops} scan flops, "
        f"{all_spares} of them spares outside the chains, {shifted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ---------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH         = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
EXTRA_BITS    = 64
PERIOD_NS     = 40.0
CLOCK_TO_Q_NS = 0.1


class ScanError(Exception):
    pass


class TraceFault(Exception):
    pass


# ---------------------------------------------------------------------------
# Verilog netlist reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

ACCEPTED_DIRECTIVES = ("`timescale", "`celldefine", "`endcelldefine", "`default_nettype")


class Module:
    def __init__(self, name, path):
        self.name      = name
        self.path      = path
        self.ports     = []
        self.port_dir  = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.port_dir.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    __slots__ = ("cell", "name", "connections", "start", "end")

    # Each connection holds its bits, MSB first, and its source text. Start
    # and end are the offsets of the statement in the file, for the broken copy.
    def __init__(self, cell, name, start):
        self.cell        = cell
        self.name        = name
        self.connections = {}
        self.start       = start
        self.end         = None


def const_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, rest = text.split("'", 1)
    signed = rest[0] in "sS"
    base = rest[1].lower() if signed else rest[0].lower()
    digits = rest[2:] if signed else rest[1:]

    # Decimal
    if base == "d":
        if any(c in "xXzZ?" for c in digits):
            return ["<x>"]
        value = int(digits)
        width = int(size) if size else 32
        return ["<%d>" % ((value >> i) & 1) for i in reversed(range(width))]

    # Binary, octal, hexadecimal
    digit_bits = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for c in digits:
        if c in "xX":
            bits.extend(["<x>"] * digit_bits)
        elif c in "zZ?":
            bits.extend(["<z>"] * digit_bits)
        else:
            value = int(c, 16)
            bits.extend("<%d>" % ((value >> i) & 1) for i in reversed(range(digit_bits)))
    if size:
        width = int(size)
        if len(bits) < width:
            bits = ["<0>"] * (width - len(bits)) + bits
        bits = bits[len(bits) - width:]
    return bits


class Parser:
    def __init__(self, path, text):
        self.path   = path
        self.text   = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise ScanError("%s:%d: cannot read %r" % (path, line, text[position:position + 30]))
            kind = match.lastgroup
            if kind == "escaped":
                self.tokens.append(("name", match.group()[1:], match.start(), match.end()))
            elif kind in ("name", "number", "constant", "symbol"):
                self.tokens.append((kind, match.group(), match.start(), match.end()))
            elif kind == "directive" and not match.group().startswith(ACCEPTED_DIRECTIVES):
                line = text.count("\n", 0, position) + 1
                raise ScanError("%s:%d: compiler directive not supported: %s" % (path, line, match.group()))
            position = match.end()
        self.index = 0

    def error(self, message):
        if self.index < len(self.tokens):
            position = self.tokens[self.index][2]
            line = self.text.count("\n", 0, position) + 1
            found = self.tokens[self.index][1]
        else:
            line, found = self.text.count("\n") + 1, "end of file"
        raise ScanError("%s:%d: %s (at %r)" % (self.path, line, message, found))

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expect=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index]
        if expect is not None and token[1] != expect:
            self.error("expected %r" % expect)
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.index -= 1
            self.error("expected a name")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number":
            self.index -= 1
            self.error("expected a number")
        return int(token[1])

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.error("expected module")
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name(), self.path)

        # Port list
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.error("ANSI port declarations are not supported")
                module.ports.append(self.name())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        # Body
        while True:
            word = self.peek()
            if word is None:
                self.error("missing endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        bit_range = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = self.name()
            if bit_range is not None:
                module.ranges[name] = bit_range
            if kind in ("input", "output", "inout"):
                module.port_dir[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            lhs = self.expression(module)[0]
            self.take("=")
            rhs = self.expression(module)[0]
            if len(lhs) != len(rhs):
                self.error("assign of %d bits from %d bits" % (len(lhs), len(rhs)))
            module.assigns.append((lhs, rhs))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        start = self.tokens[self.index][2]

        # Concatenation
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module)[0])
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")

        # Constant, net or part select
        else:
            token = self.take()
            if token[0] == "constant":
                bits = const_bits(token[1])
            elif token[0] == "number":
                bits = const_bits("32'd" + token[1])
            elif token[0] == "name":
                name = token[1]
                if self.peek() == "[":
                    self.take("[")
                    high = self.number()
                    if self.peek() == ":":
                        self.take(":")
                        low = self.number()
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                    else:
                        bits = ["%s[%d]" % (name, high)]
                    self.take("]")
                else:
                    bits = module.bits(name)
            else:
                self.index -= 1
                self.error("expected an expression")

        end = self.tokens[self.index - 1][3]
        return bits, self.text[start:end]

    def instance(self, module):
        start = self.tokens[self.index][2]
        cell = self.name()
        if self.peek() == "#":
            self.error("parameters on instances are not supported")
        instance = Instance(cell, self.name(), start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            if self.peek() == ")":
                instance.connections[pin] = ([], "")
            else:
                instance.connections[pin] = self.expression(module)
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        instance.end = self.tokens[self.index - 1][3]
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ScanError("netlist %s does not exist" % path)
        with open(path, errors="replace") as f:
            text = f.read()
        texts[path] = text
        for module in Parser(path, text).modules():
            if module.name in modules:
                raise ScanError("module %s is defined in %s and in %s"
                                % (module.name, modules[module.name].path, path))
            modules[module.name] = module
    return modules, texts


# ---------------------------------------------------------------------------
# Kit cell models
# ---------------------------------------------------------------------------

def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ScanError("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    return (os.path.join(reference, "sg13g2_stdcell", "verilog"),
            os.path.join(reference, "sg13g2_sram", "verilog"))


def model_output_pins(path):
    with open(path, errors="replace") as f:
        text = f.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    outputs = {}
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = set()
        for declaration in re.finditer(r"\boutput\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?\s*([^;]*);",
                                       module.group(2)):
            bit_range = declaration.group(1)
            for name in declaration.group(2).split(","):
                name = name.strip()
                if not name:
                    continue
                if bit_range:
                    high, low = [int(x) for x in bit_range.strip("[]").split(":")]
                    step = -1 if high >= low else 1
                    pins.update("%s[%d]" % (name, i) for i in range(high, low + step, step))
                pins.add(name)
        outputs[module.group(1)] = pins
    return outputs


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

BUFFER     = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER   = re.compile(r"sg13g2_inv_\d+$")
LATCH      = re.compile(r"sg13g2_dl(lr|hr|h|l)q?_\d+$")
SCAN_FLOP  = re.compile(r"sg13g2_sdf\w+$")
FLOP       = re.compile(r"sg13g2_\w*df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


class Design:
    def __init__(self, modules, cell_outputs):
        self.modules      = modules
        self.cell_outputs = cell_outputs
        self.drivers      = {}
        self.segments     = {}
        self.instances    = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            return set(self.modules[cell].port_bits("output"))
        return self.cell_outputs.get(cell)

    # A net's drivers are (instance, output pin bit) pairs, or (None, source
    # net) for an assign.
    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        unknown = set()
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell)
            if outputs is None:
                unknown.add(instance.cell)
                continue
            submodule = self.modules.get(instance.cell)
            for pin, (bits, _) in instance.connections.items():
                pin_bits = submodule.bits(pin) if submodule else [pin]
                if submodule and len(pin_bits) != len(bits) and bits:
                    raise ScanError("%s: instance %s connects %d bits to %s.%s of %d bits"
                                    % (module.path, instance.name, len(bits), instance.cell, pin,
                                       len(pin_bits)))
                for pin_bit, net in zip(pin_bits, bits):
                    if pin_bit in outputs and not net.startswith("<"):
                        drivers.setdefault(net, []).append((instance, pin_bit))
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                drivers.setdefault(left, []).append((None, right))
        self.drivers[module.name] = (drivers, unknown)
        return self.drivers[module.name]

    def pin_net(self, instance, pin_bit):
        submodule = self.modules.get(instance.cell)
        if submodule and pin_bit not in instance.connections:
            base = pin_bit.split("[")[0]
            bits = submodule.bits(base) if base in submodule.ranges else [pin_bit]
            connection = instance.connections.get(base)
            if connection is None or not connection[0]:
                return None
            return connection[0][bits.index(pin_bit)]
        connection = instance.connections.get(pin_bit)
        if connection is None or not connection[0]:
            return None
        return connection[0][0]

    # Trace an output port bit back to an input port bit. Returns the input
    # bit, the flops and latches from the input to the output as (kind,
    # hierarchical name, cell), and the parity of the inversions.
    def segment(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        drivers, unknown = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        elements = []
        parity = 0
        net = out_bit
        seen = set()
        where = "%s (%s)" % (module_name, module.path)
        while True:
            if net in inputs:
                break

            # Driver of the net
            if net.startswith("<"):
                raise TraceFault("%s: %s is tied to a constant %s" % (where, out_bit, net))
            if net in seen:
                raise TraceFault("%s: the path to %s loops at net %s" % (where, out_bit, net))
            seen.add(net)
            net_drivers = drivers.get(net)
            if not net_drivers:
                cells = (", cells without a model: " + " ".join(sorted(unknown))) if unknown else ""
                raise TraceFault("%s: net %s on the path to %s has no driver%s" % (where, net, out_bit, cells))
            if len(net_drivers) > 1:
                raise TraceFault("%s: net %s on the path to %s has %d drivers"
                                 % (where, net, out_bit, len(net_drivers)))
            instance, pin = net_drivers[0]
            if instance is None:
                net = pin
                continue

            # Step through the driving cell
            cell = instance.cell
            if cell in self.modules:
                sub_input, sub_elements, sub_parity = self.segment(cell, pin)
                elements.extend(reversed([(kind, instance.name + "/" + name, sub_cell)
                                          for kind, name, sub_cell in sub_elements]))
                parity ^= sub_parity
                next_net = self.pin_net(instance, sub_input)
            elif BUFFER.match(cell):
                next_net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                parity ^= 1
                next_net = self.pin_net(instance, "A")
            elif LATCH.match(cell) and pin in ("Q", "Q_N"):
                elements.append(("latch", instance.name, cell))
                parity ^= pin == "Q_N"
                next_net = self.pin_net(instance, "D")
            elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                elements.append(("flop", instance.name, cell))
                parity ^= pin == "Q_N"
                next_net = self.pin_net(instance, "SCD")
            else:
                raise TraceFault("%s: the path to %s passes through %s %s pin %s, which is not a scan path"
                                 % (where, out_bit, cell, instance.name, pin))
            if next_net is None:
                raise TraceFault("%s: %s %s on the path to %s has an open input"
                                 % (where, cell, instance.name, out_bit))
            net = next_net

        result = (net, list(reversed(elements)), parity)
        self.segments[key] = result
        return result

    # The clock of a chain element, as a port bit of the top or the net at
    # which the trace through buffers, inverters and clock gates stops
    def element_clock(self, top, name):
        path = name.split("/")
        modules = [top]
        instances = []
        for part in path:
            instance = self.instance(modules[-1], part)
            instances.append(instance)
            modules.append(instance.cell)
        leaf = instances[-1]
        pin = "GATE_N" if LATCH.match(leaf.cell) else "CLK"
        net = self.pin_net(leaf, pin)
        level = len(instances) - 1
        while True:
            if net is None:
                return "open"
            net, is_port = self.clock_root(modules[level], net)
            if not is_port or level == 0:
                return net
            level -= 1
            net = self.pin_net(instances[level], net)

    def instance(self, module_name, name):
        if module_name not in self.instances:
            self.instances[module_name] = {i.name: i for i in self.modules[module_name].instances}
        return self.instances[module_name][name]

    def clock_root(self, module_name, net):
        module = self.modules[module_name]
        drivers, _ = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        for _ in range(256):
            if net in inputs:
                return net, True
            net_drivers = drivers.get(net)
            if not net_drivers or len(net_drivers) > 1:
                return net, False
            instance, pin = net_drivers[0]
            if instance is None:
                next_net = pin
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                next_net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                next_net = self.pin_net(instance, "CLK")
            else:
                return net, False
            if next_net is None:
                return net, False
            net = next_net
        return net, False

    def all_flops(self, module_name, prefix=""):
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                yield from self.all_flops(instance.cell, prefix + instance.name + "/")
            elif FLOP.match(instance.cell):
                yield prefix + instance.name, instance.cell


def own_chains(design, module_name):
    module = design.modules[module_name]
    chains = {}
    for bit in module.port_bits("output"):
        match = re.match(r"scan_out\[(\d+)\]$", bit)
        if not match:
            continue
        try:
            _, elements, _ = design.segment(module_name, bit)
        except TraceFault:
            continue
        chains[int(match.group(1))] = [name for kind, name, _ in elements if kind == "flop" and "/" not in name]
    return chains


# A chain changes clock only through a lockup latch on the launching flop's
# clock, and its scan output is driven by a flop, or by a lockup latch on the
# last flop's clock where chains end in one.
def structure_faults(design, top, elements, chain_end):
    faults = []
    changes = 0
    launch = None
    latch = None
    for kind, name, cell in elements:
        clock = design.element_clock(top, name)
        if kind == "latch":
            if launch is None:
                faults.append("latch %s has no flop before it" % name)
            elif clock != launch[1]:
                faults.append("latch %s is on clock %s, the flop %s before it on %s"
                              % (name, clock, launch[0], launch[1]))
            latch = name
            continue
        if launch is not None and clock != launch[1]:
            changes += 1
        if launch is not None and clock != launch[1] and latch is None:
            faults.append("the chain passes from %s (%s) to %s (%s) without a lockup latch"
                          % (launch[0], launch[1], name, clock))
        launch = (name, clock)
        latch = None
    if elements:
        kind, name, _ = elements[-1]
        if chain_end == "flop" and kind != "flop":
            faults.append("the scan output is driven by %s %s, not by a rising-edge flop" % (kind, name))
        if chain_end == "latch" and kind != "latch":
            faults.append("the scan output is driven by %s %s, not by a lockup latch" % (kind, name))
    if len(faults) > 3:
        faults = faults[:3] + ["%d more such faults" % (len(faults) - 3)]
    return faults, changes


def flow_chain_lengths(log):
    lengths = {}
    with open(log, errors="replace") as f:
        for line in f:
            match = re.search(r"FLW-0022\] scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ScanError("log %s holds no scan chain lengths" % log)
    return lengths


# ---------------------------------------------------------------------------
# Broken copy
# ---------------------------------------------------------------------------

def make_broken(kind, design, top, texts, work):
    if kind == "lockup":
        return bypass_lockup(design, top, texts, work)

    # Break a flop of the top where the top holds 8 or more of its own flops
    # on two chains, else one of the first module that does.
    for module_name in [top] + sorted(design.modules):
        module = design.modules[module_name]
        own = own_chains(design, module_name)
        if len([c for c in own.values() if len(c) >= 8]) >= 2:
            break
    else:
        raise ScanError("no module with two chains of 8 flops or more to break")

    # Flop to break
    indices = sorted(i for i in own if len(own[i]) >= 8)
    victim_chain, other_chain = indices[0], indices[1]
    victim = own[victim_chain]
    k = len(victim) // 2
    flop = victim[k]
    instances = {instance.name: instance for instance in module.instances}
    instance = instances[flop]

    # Fault
    if kind == "scd":
        donor = instances[own[other_chain][len(own[other_chain]) // 2]]
        new_net = donor.connections["Q"][1]
        pin = "SCD"
        what = ("SCD of %s (flop %d of %d of chain %d) taken from Q of %s in chain %d"
                % (flop, k + 1, len(victim), victim_chain, donor.name, other_chain))
    elif kind == "bypass":
        before = instances[victim[k - 1]]
        new_net = before.connections["SCD"][1]
        pin = "SCD"
        what = ("SCD of %s (flop %d of %d of chain %d) taken from the SCD net of %s, which falls out of the chain"
                % (flop, k + 1, len(victim), victim_chain, before.name))
    elif kind == "sce":
        new_net = "1'b0"
        pin = "SCE"
        what = "SCE of %s (flop %d of %d of chain %d) tied to 0" % (flop, k + 1, len(victim), victim_chain)
    else:
        raise ScanError("unknown break kind %s" % kind)
    return write_broken(module, instance, pin, new_net, what, texts, work)


# The first lockup latch of the top where its chain changes clock is left
# out: the flop after it takes its scan data from the latch's input.
def bypass_lockup(design, top, texts, work):
    module = design.modules[top]
    for bit in module.port_bits("output"):
        if not bit.startswith("scan_out"):
            continue
        try:
            _, elements, _ = design.segment(top, bit)
        except TraceFault:
            continue
        for before, latch, after in zip(elements, elements[1:], elements[2:]):
            if (before[0], latch[0], after[0]) != ("flop", "latch", "flop") or "/" in latch[1] + after[1]:
                continue
            if design.element_clock(top, before[1]) == design.element_clock(top, after[1]):
                continue
            latch_instance = design.instance(top, latch[1])
            instance = design.instance(top, after[1])
            what = "SCD of %s on %s taken from the D net of lockup latch %s" % (after[1], bit, latch[1])
            return write_broken(module, instance, "SCD", latch_instance.connections["D"][1], what, texts, work)
    raise ScanError("%s has no lockup latch at a clock change to leave out" % top)


def write_broken(module, instance, pin, new_net, what, texts, work):
    text = texts[module.path]
    statement = text[instance.start:instance.end]
    new_statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s(%s )" % (pin, new_net.replace("\\", "\\\\")),
                                   statement, count=1)
    if count != 1:
        raise ScanError("pin %s of %s not found in %s" % (pin, instance.name, module.path))
    broken = os.path.join(work, "broken_" + os.path.basename(module.path))
    with open(broken, "w") as f:
        f.write(text[:instance.start] + new_statement + text[instance.end:])
    return module.path, broken, "module %s: %s" % (module.name, what)


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulation_cells(work, needed_srams, sram_mode, clock_to_q):
    cell_dir, sram_dir = kit_paths()
    source = os.path.join(cell_dir, "sg13g2_stdcell.v")
    primitives = os.path.join(cell_dir, "sg13g2_udp.v")
    for path in (source, primitives):
        if not os.path.isfile(path):
            raise ScanError("kit model %s does not exist" % path)
    with open(source) as f:
        text = f.read()

    # Give the flop models a small clock-to-Q delay. Without it, zero-delay
    # flops behind a clock tree of zero-delay buffers take their neighbor's
    # new value.
    def delay(match):
        body = match.group(0)
        if "ihp_dff" in body:
            body = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(%g) (\1," % clock_to_q, body)
        return body
    text, _ = re.subn(r"\bmodule\b.*?\bendmodule\b", delay, text, flags=re.S)
    cells = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    with open(cells, "w") as f:
        f.write("// Run-time copy of %s with a %g ns clock-to-Q delay on the flops\n" % (source, clock_to_q))
        f.write(text)

    # SRAM models
    files = [primitives, cells]
    for name in sorted(needed_srams):
        if sram_mode == "kit":
            path = os.path.join(sram_dir, name + ".v")
            if not os.path.isfile(path):
                raise ScanError("kit model %s does not exist" % path)
            files.append(path)
        else:
            files.append(sram_stub(work, sram_dir, name))
    if sram_mode == "kit" and needed_srams:
        for core in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"):
            files.append(os.path.join(sram_dir, core))
    return files


def sram_stub(work, sram_dir, name):
    path = os.path.join(sram_dir, name + ".v")
    if not os.path.isfile(path):
        raise ScanError("kit model %s does not exist" % path)
    with open(path) as f:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", f.read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % name, text, re.S)
    declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", match.group(2), re.M)
    stub = os.path.join(work, name + "_stub.v")
    with open(stub, "w") as f:
        f.write("module %s (%s);\n%s\nendmodule\n" % (name, match.group(1), "\n".join(declarations)))
    return stub


def write_wrapper(work, top_module, width):
    lines = []
    held = []
    for port in top_module.ports:
        direction = top_module.port_dir.get(port)
        if port in ("scan_in", "scan_out", "scan_en"):
            connection = port
        elif direction != "input":
            connection = ""
        elif port in ("clk", "cfg_clk"):
            connection = "clk"
        elif port in ("rst_n", "cfg_rst_n", "test_mode"):
            connection = "1'b1"
            held.append("%s=1" % port)
        else:
            connection = "'0"
        lines.append("    .%s(%s)" % (port, connection))
    path = os.path.join(work, "scan_dut.sv")
    with open(path, "w") as f:
        f.write("// %s held in shift mode\n" % top_module.name)
        f.write("module scan_dut (input logic clk, input logic scan_en,\n"
                "                 input logic [%d:0] scan_in, output logic [%d:0] scan_out);\n"
                % (width - 1, width - 1))
        f.write("  %s dut (\n%s);\nendmodule\n" % (top_module.name, ",\n".join(lines)))
    return path, held


def simulate(args, work, files, top_module, width, cycles, stimulus):
    # Stimulus and wrapper
    stimulus_file = os.path.join(work, "stimulus.mem")
    response_file = os.path.join(work, "response.txt")
    with open(stimulus_file, "w") as f:
        for word in stimulus:
            f.write("".join("1" if word[i] else "0" for i in reversed(range(width))) + "\n")
    wrapper, held = write_wrapper(work, top_module, width)
    simulation = os.path.join(work, "scan_shift.vvp")
    for stale in (response_file, simulation):
        if os.path.exists(stale):
            os.remove(stale)

    # Compile
    command = [args.iverilog, "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "scan_shift_tb",
               "-P", "scan_shift_tb.CHAINS=%d" % width,
               "-P", "scan_shift_tb.CYCLES=%d" % cycles,
               "-P", "scan_shift_tb.PERIOD=%g" % PERIOD_NS,
               BENCH, wrapper] + files
    compile_start = time.time()
    log = os.path.join(work, "compile.log")
    with open(log, "w") as f:
        status = subprocess.call(command, stdout=f, stderr=subprocess.STDOUT)
    if status != 0:
        raise ScanError("iverilog failed (%d), see %s:\n%s" % (status, log, tail(log)))

    # Run
    run_start = time.time()
    log = os.path.join(work, "simulate.log")
    with open(log, "w") as f:
        status = subprocess.call([args.vvp, "-n", simulation, "+stim=" + stimulus_file, "+out=" + response_file],
                                 stdout=f, stderr=subprocess.STDOUT, cwd=work)
    run_end = time.time()
    if status != 0:
        raise ScanError("vvp failed (%d), see %s:\n%s" % (status, log, tail(log)))

    # Response
    if not os.path.isfile(response_file):
        raise ScanError("the simulation wrote no response, see %s" % log)
    with open(response_file) as f:
        rows = f.read().split()
    if not rows or rows[-1] != "END":
        raise ScanError("the simulation did not reach its end, see %s" % log)
    rows = rows[:-1]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise ScanError("the response has %d rows, %d expected" % (len(rows), cycles))
    print("simulation: %d cycles of %g ns, %s, compile %.0f s, run %.0f s"
          % (cycles, PERIOD_NS, ", ".join(held) or "no reset or mode port",
             run_start - compile_start, run_end - run_start))

    # Element [m][i] is scan_out[i] just before the rising edge of cycle m.
    return [[row[width - 1 - i] for i in range(width)] for row in rows]


def tail(path, lines=15):
    with open(path, errors="replace") as f:
        return "".join(f.readlines()[-lines:])


def mismatches(stimulus, response, index, length, parity, cycles):
    count = 0
    first = None
    for m in range(length, cycles):
        expected = str(stimulus[m - length][index] ^ parity)
        if response[m][index] != expected:
            count += 1
            if first is None:
                first = m
    return count, first


def matching_delay(stimulus, response, index, parity, cycles):
    for delay in range(0, cycles - EXTRA_BITS + 1):
        if all(response[m][index] == str(stimulus[m - delay][index] ^ parity) for m in range(delay, cycles)):
            return delay
    return None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top's first")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--work", help="work folder (default build/scan_work/TOP)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sram", choices=("kit", "stub"), default="kit",
                        help="kit models of the SRAM macros, or empty stubs")
    parser.add_argument("--chain-end", choices=("flop", "latch"), default="flop",
                        help="what drives each scan output: a rising-edge flop, or a lockup latch")
    parser.add_argument("--break", dest="break_kind", choices=("scd", "bypass", "sce", "lockup"),
                        help="check a copy with one chain broken")
    parser.add_argument("--report", action="append", metavar="MODULE=LOG",
                        help="placement log with the chain lengths of MODULE")
    parser.add_argument("--no-report", action="store_true",
                        help="ignore the logs/4_place.log beside each netlist")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulation")
    parser.add_argument("--clock-to-q", type=float, default=CLOCK_TO_Q_NS,
                        help="clock-to-Q delay of the flop models in ns")
    parser.add_argument("--iverilog", default=shutil.which("iverilog") or "iverilog")
    parser.add_argument("--vvp", default=shutil.which("vvp") or "vvp")
    args = parser.parse_args()
    try:
        return run(args)
    except ScanError as error:
        print("scan_shift: ERROR: %s" % error)
        print("SCAN SHIFT ERROR")
        return 2


def run(args):
    start = time.time()
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_work", args.top))
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(BENCH):
        raise ScanError("bench %s does not exist" % BENCH)

    # Netlists and cell models
    netlists = list(args.netlists)
    modules, texts = read_netlists(netlists)
    if args.top not in modules:
        raise ScanError("module %s is in none of %s" % (args.top, " ".join(netlists)))
    cell_dir, sram_dir = kit_paths()
    cell_outputs = model_output_pins(os.path.join(cell_dir, "sg13g2_stdcell.v"))
    srams = set()
    for cell in used_cells(modules, args.top):
        if cell in modules or cell in cell_outputs:
            continue
        path = os.path.join(sram_dir, cell + ".v")
        if not os.path.isfile(path):
            raise ScanError("cell %s has neither a netlist nor a kit model" % cell)
        cell_outputs.update(model_output_pins(path))
        srams.add(cell)
    design = Design(modules, cell_outputs)

    # Chain lengths of the flow
    reports = {}
    for spec in args.report or []:
        name, _, log = spec.partition("=")
        if not os.path.isfile(log):
            raise ScanError("log %s does not exist" % log)
        reports[name] = (log, flow_chain_lengths(log))
    if not args.no_report:
        for path in netlists:
            log = os.path.join(os.path.dirname(os.path.abspath(path)), "logs", "4_place.log")
            if not os.path.isfile(log):
                continue
            lengths = flow_chain_lengths(log)
            for module in modules.values():
                if module.path == path and module.name not in reports:
                    reports[module.name] = (log, lengths)

    # Broken copy
    if args.break_kind:
        original, broken, what = make_broken(args.break_kind, design, args.top, texts, work)
        print("broken copy: %s (from %s)" % (relative(broken), relative(original)))
        print("fault put in: %s" % what)
        netlists = [broken if path == original else path for path in netlists]
        modules, texts = read_netlists(netlists)
        design = Design(modules, cell_outputs)

    # Scan ports
    top = modules[args.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.port_dir:
            raise ScanError("%s has no port %s" % (args.top, port))
    out_bits = top.bits("scan_out")
    width = len(out_bits)
    if width == 0:
        raise ScanError("%s has no scan chain" % args.top)
    if len(top.bits("scan_in")) != width:
        raise ScanError("scan_in and scan_out of %s differ in width" % args.top)

    # Trace the chains
    design_faults = []
    chain_faults = {i: [] for i in range(width)}
    chains = {}
    for index, bit in enumerate(reversed(out_bits)):
        try:
            in_bit, elements, parity = design.segment(args.top, bit)
        except TraceFault as fault:
            chain_faults[index].append(str(fault))
            continue
        expected = "scan_in[%d]" % index if "[" in bit else "scan_in"
        if in_bit != expected:
            chain_faults[index].append("%s traces back to %s, not %s" % (bit, in_bit, expected))
        chains[index] = (elements, parity)

    # Clock changes and chain ends
    clock_changes = {}
    for index, (elements, _) in chains.items():
        faults, clock_changes[index] = structure_faults(design, args.top, elements, args.chain_end)
        chain_faults[index].extend(faults)

    # One chain for each flop
    on_chain = {}
    for index, (elements, _) in chains.items():
        for kind, name, _ in elements:
            if kind == "flop":
                on_chain.setdefault(name, []).append(index)
    flops = list(design.all_flops(args.top))
    if not flops:
        design_faults.append("the design has no flops")
    missing = [(name, cell) for name, cell in flops if name not in on_chain]
    if missing:
        design_faults.append("%d of %d flops are on no chain: %s" % (
            len(missing), len(flops), ", ".join("%s (%s)" % flop for flop in missing[:5])
            + (" ..." if len(missing) > 5 else "")))
    for index in chains:
        common_flops = [name for name, indices in on_chain.items() if index in indices and len(indices) > 1]
        if common_flops:
            chain_faults[index].append("%d of its flops are on another chain too, e.g. %s"
                                       % (len(common_flops), common_flops[0]))

    # Lengths against the flow's logs
    notes = {i: [] for i in range(width)}
    for module_name, (log, lengths) in sorted(reports.items()):
        if module_name not in modules:
            raise ScanError("--report names module %s, which no netlist defines" % module_name)
        own = own_chains(design, module_name)
        for index, length in sorted(lengths.items()):
            found = len(own.get(index, []))
            where = "" if module_name == args.top else " in %s" % module_name
            if index in notes:
                notes[index].append("flow log %d%s" % (length, where))
            if found != length:
                text = "%s has %d flops on chain %d, the flow's log %s reports %d" % (
                    module_name, found, index, relative(log), length)
                (chain_faults[index] if index in chain_faults else design_faults).append(text)

    print("design %s: %d chains, %d flops, %s"
          % (args.top, width, len(flops), " ".join(map(relative, netlists))))
    for module_name, (log, _) in sorted(reports.items()):
        print("flow log of %s: %s" % (module_name, relative(log)))

    # Shift simulation
    results = {}
    if chains and not args.trace_only:
        longest = max(flop_count(elements) for elements, _ in chains.values())
        cycles = longest + EXTRA_BITS
        generator = random.Random(args.seed)
        stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
        files = simulation_cells(work, srams, args.sram, args.clock_to_q)
        response = simulate(args, work, files + netlists, top, width, cycles, stimulus)
        for index, (elements, parity) in chains.items():
            length = flop_count(elements)
            wrong, first = mismatches(stimulus, response, index, length, parity, cycles)
            compared = cycles - length
            if wrong:
                delay = matching_delay(stimulus, response, index, parity, cycles)
                chain_faults[index].append("shift: %d of %d bits wrong, first at cycle %d, %s" % (
                    wrong, compared, first, "the output matches the input delayed by %d" % delay
                    if delay is not None else "the output matches no delay of the input"))
            else:
                results[index] = "%d of %d bits delivered" % (compared, compared)

    # Report
    failed = bool(design_faults)
    for index in range(width):
        parts = []
        if index in chains:
            elements, parity = chains[index]
            length = flop_count(elements)
            latches = sum(1 for element in elements if element[0] == "latch")
            parts.append("length %d, %d latches" % (length, latches))
            if index in clock_changes and clock_changes[index] > 0:
                parts.append("%d clock changes" % clock_changes[index])
            if length == 0:
                chain_faults[index].append("no flop on the chain")
            if parity:
                parts.append("inverting")
        parts += notes[index]
        if index in results:
            parts.append(results[index])
        if chain_faults[index]:
            status = "FAIL"
            failed = True
            parts += chain_faults[index]
        else:
            status = "traced" if args.trace_only else "PASS"
        print("chain %d: %s, %s" % (index, status, ", ".join(parts)))
    for fault in design_faults:
        print("fault: %s" % fault)
    print("time: %.0f s" % (time.time() - start))
    if failed:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT TRACED (not simulated)" if args.trace_only else "SCAN SHIFT PASS")
    return 0


def used_cells(modules, top):
    used, pending = set(), [top]
    while pending:
        for instance in modules[pending.pop()].instances:
            if instance.cell not in used:
                used.add(instance.cell)
                if instance.cell in modules:
                    pending.append(instance.cell)
    return used


def flop_count(elements):
    return sum(1 for element in elements if element[0] == "flop")


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Functional netlist patch for an ECO on a routed database, by signature matching."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys
import time

EXIT_INPUT = 2
EXIT_MISMATCH = 3


class InputError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Turn a Liberty function into a Python expression over M (all ones) and pin names."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol:
            tokens.append(("sym", symbol))
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "name":
            if value not in names:
                names.append(value)
            result = "v%d" % names.index(value)
        elif kind == "const":
            result = "M" if value == "1" else "0"
        elif value == "(":
            result = disjunction()
            if take() != ("sym", ")"):
                raise InputError("unbalanced function: " + text)
        else:
            raise InputError("cannot read function: " + text)
        while peek() == ("sym", "'"):
            take()
            result = "(M^%s)" % result
        return result

    def unary():
        if peek() == ("sym", "!"):
            take()
            return "(M^%s)" % unary()
        return primary()

    def exclusive():
        result = unary()
        while peek() == ("sym", "^"):
            take()
            result = "(%s^%s)" % (result, unary())
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "sym" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("sym", "("), ("sym", "!"))):
                break
            result = "(%s&%s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek()[0] == "sym" and peek()[1] in "+|":
            take()
            result = "(%s|%s)" % (result, conjunction())
        return result

    expression = disjunction()
    if position != len(tokens):
        raise InputError("cannot read function: " + text)
    return expression, names


COMPILED = {}


def compile_function(text, variables):
    """Callable f(M, *values) in the order of variables."""
    key = (text, tuple(variables))
    if key not in COMPILED:
        expression, names = parse_function(text)
        for name in names:
            if name not in variables:
                raise InputError("function %r uses %s, which is no pin" % (text, name))
        arguments = ", ".join("v%d" % names.index(v) if v in names else "_%d" % i for i, v in enumerate(variables))
        COMPILED[key] = eval("lambda M%s: %s" % (", " + arguments if arguments else "", expression))
    return COMPILED[key]


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.ff = None
        self.next_state = None
        self.sequential = False
        self.gate = False
        self.constant = None
        self.buffer = False

    def finish(self):
        self.inputs = sorted(p for p, d in self.directions.items() if d == "input")
        self.outputs = sorted(p for p, d in self.directions.items() if d == "output")
        if self.ff and self.next_state and not self.gate:
            self.kind = "flop"
            state, complement = self.ff
            self.output_eval = {p: compile_function(self.functions[p], [state, complement])
                                for p in self.outputs if p in self.functions}
            self.data_inputs = [p for p in self.inputs if p not in self.clocks]
            self.next_eval = compile_function(self.next_state, self.data_inputs)
            probe = [1 if p == "D" else 0 for p in self.data_inputs]
            if "D" not in self.data_inputs:
                raise InputError("flop %s has no D pin" % self.name)
            self.inverting = self.next_eval(1, *probe) == 0
        elif self.sequential or self.gate or any(p not in self.functions for p in self.outputs) or not self.outputs:
            self.kind = "boundary"
        else:
            self.kind = "comb"
            self.output_eval = {p: compile_function(self.functions[p], self.inputs) for p in self.outputs}
            if not self.inputs and len(self.outputs) == 1:
                self.constant = 1 if self.output_eval[self.outputs[0]](1) else 0
            self.buffer = (len(self.inputs) == 1 and len(self.outputs) == 1
                           and self.output_eval[self.outputs[0]](1, 1) == 1
                           and self.output_eval[self.outputs[0]](1, 0) == 0)

    def bit_direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])


LIBERTY_ITEM = re.compile(
    r"(?<![\w])(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|(?<![\w])(direction|function|next_state|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";\n]*)\"?\s*;",
    re.S)


CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]*)", re.M)


def read_liberty(path, wanted, masters):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    # Only the spans of wanted cells are scanned, which keeps the large files quick.
    starts = [(m.start(), m.group(1).strip()) for m in CELL_HEADER.finditer(text)]
    spans = []
    for index, (start, name) in enumerate(starts):
        if name in wanted:
            spans.append((start, starts[index + 1][0] if index + 1 < len(starts) else len(text)))
    master = pin = group = None
    for match in (m for start, end in spans for m in LIBERTY_ITEM.finditer(text, start, end)):
        header, argument, attribute, value = match.groups()
        if header:
            group = header
            if header == "cell":
                master = Master(argument.strip()) if argument.strip() in wanted else None
                if master:
                    masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif header in ("pin", "bus"):
                pin = argument.strip()
            elif header == "pg_pin":
                pin = None
            elif header == "ff":
                master.ff = [v.strip() for v in argument.split(",")]
            elif header in ("latch", "statetable"):
                master.sequential = True
            continue
        value = value.strip()
        if master is None:
            continue
        if attribute == "next_state" and group == "ff":
            master.next_state = value
        elif attribute == "clock_gating_integrated_cell":
            master.gate = True
        elif pin is None or group not in ("pin", "bus"):
            continue
        elif attribute == "direction":
            master.directions[pin] = value
        elif attribute == "function":
            master.functions[pin] = value
        elif attribute == "clock" and value == "true":
            master.clocks.add(pin)


def liberty_files(directory, corner):
    files = sorted(glob.glob(os.path.join(directory, "*.lib")) + glob.glob(os.path.join(directory, "*.lib.gz")))
    chosen = []
    for path in files:
        corners = re.findall(r"_(FF|SS|TT)_", os.path.basename(path))
        if not corners or corners[0] == corner:
            chosen.append(path)
    return sorted(chosen, key=os.path.getsize)


def load_masters(paths, wanted):
    masters = {}
    for path in paths:
        if wanted <= set(masters):
            break
        read_liberty(path, wanted - set(masters), masters)
    missing = sorted(wanted - set(masters))
    if missing:
        raise InputError("no Liberty cell for: " + ", ".join(missing))
    for master in masters.values():
        master.finish()
    return masters


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
    re.S)

CONSTANTS = ("1'b0", "1'b1")


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.scanned = False
        self.parse(path)

    def parse(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        tokens = []
        for escaped, word, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped:
                # database form, in which the brackets of an escaped name are escaped
                tokens.append(("id", escaped.replace("[", "\\[").replace("]", "\\]")))
            elif word:
                tokens.append(("id", word))
            elif number:
                tokens.append(("num", number))
            elif symbol:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if value == "module" and kind == "id":
                modules += 1
                if modules > 1:
                    raise InputError("%s: more than one module; a flat netlist is expected" % path)
                self.name = self.take()[1]
                while True:
                    word = self.take()[1]
                    if word in ("input", "output", "inout"):
                        raise InputError("%s: ports declared in the module header are not read" % path)
                    if word == ";":
                        break
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise InputError("%s: assign of unequal widths" % path)
                for target, source in zip(left, right):
                    name = "assign_%d" % len(self.cells)
                    self.cells[name] = Cell(name, "<assign>", {"A": source, "Y": target})
            elif value == "endmodule":
                pass
            elif kind == "id":
                self.instance(value)
            else:
                raise InputError("%s: unexpected %r" % (path, value))
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else ""

    def expect(self, symbol):
        value = self.take()[1]
        if value != symbol:
            raise InputError("%s: expected %r, found %r" % (self.path, symbol, value))

    def declaration(self, keyword):
        width = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width:
                self.ranges[name] = width
            if keyword != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = keyword
            if self.take()[1] == ";":
                break

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            result = []
            while True:
                result += self.expression()
                if self.take()[1] == "}":
                    return result
        if kind == "num":
            return constant_bits(value)
        if kind != "id":
            raise InputError("%s: cannot read expression at %r" % (self.path, value))
        if self.peek() != "[":
            return self.bits(value)
        self.take()
        msb = int(self.take()[1])
        if self.peek() == ":":
            self.take()
            lsb = int(self.take()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (value, i) for i in range(msb, lsb + step, step)]
        self.expect("]")
        return ["%s[%d]" % (value, msb)]

    def instance(self, master):
        if self.peek() == "#":
            raise InputError("%s: parameterized instance of %s" % (self.path, master))
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            raise InputError("%s: instance %s appears twice" % (self.path, name))
        self.cells[name] = Cell(name, master, pins)

    def masters_in_use(self):
        return {c.master for c in self.cells.values() if c.pins and c.master != "<assign>"}


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'", 1)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest.lstrip("sS")[0].lower()]
        digits = rest.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise InputError("unknown value %s in a netlist" % text)
        value, width = int(digits, base), int(size) if size else 32
    return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]


# Bit-parallel simulation

class Model:
    """Signatures of every net of one netlist, from named leaves."""

    def __init__(self, netlist, masters, options, label):
        self.netlist = netlist
        self.masters = masters
        self.label = label
        self.options = options
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.boundaries = {}
        self.flip = set()
        self.undriven = set()
        for cell in netlist.cells.values():
            if not cell.pins:
                continue
            master = self.master(cell)
            for pin, net in cell.pins.items():
                direction = "output" if cell.master == "<assign>" and pin == "Y" else \
                    "input" if cell.master == "<assign>" else master.bit_direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (cell, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((cell, pin))
                else:
                    raise InputError("%s: pin %s of %s is not in its Liberty cell" % (netlist.path, pin, cell.name))
            if cell.master == "<assign>":
                continue
            if master.kind == "flop":
                self.flops[cell.name] = cell
            elif master.kind == "boundary":
                self.boundaries[cell.name] = cell
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        if netlist.scanned:
            for name, cell in self.flops.items():
                inverter = netlist.cells.get(name + "_scan_inv")
                if inverter and inverter.pins.get("Y") == cell.pins.get("D"):
                    self.flip.add(name)

    def master(self, cell):
        if cell.master == "<assign>":
            return None
        return self.masters[cell.master]

    def order(self):
        pending = {}
        ready = []
        users = {}
        for cell in self.netlist.cells.values():
            if not cell.pins:
                continue
            master = self.master(cell)
            if master is not None and master.kind != "comb":
                continue
            count = 0
            for pin, net in cell.pins.items():
                if (master is None and pin == "A") or (master is not None and pin in master.inputs):
                    source = self.driver.get(net)
                    if source and source[0] is not None and self.is_comb(source[0]):
                        count += 1
                        users.setdefault(source[0].name, []).append(cell)
            pending[cell.name] = count
            if count == 0:
                ready.append(cell)
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for user in users.get(cell.name, ()):
                pending[user.name] -= 1
                if pending[user.name] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise InputError("%s: combinational loop through %d cells" % (self.netlist.path, len(pending) - len(order)))
        return order

    def is_comb(self, cell):
        return cell.master == "<assign>" or self.masters[cell.master].kind == "comb"

    def simulate(self, seed, patterns, fixed):
        mask = (1 << patterns) - 1
        self.mask = mask
        leaf = Leaves(seed, patterns)
        sig = {"1'b0": 0, "1'b1": mask}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                sig[port] = fixed[port] if port in fixed else leaf.value("in:" + port)
        for name, cell in self.flops.items():
            master = self.master(cell)
            state = leaf.value("reg:" + name)
            if master.inverting != (name in self.flip):
                state ^= mask
            for pin, evaluate in master.output_eval.items():
                if pin in cell.pins:
                    sig[cell.pins[pin]] = evaluate(mask, state, state ^ mask)
        for name, cell in self.boundaries.items():
            master = self.master(cell)
            for pin, net in cell.pins.items():
                if master.bit_direction(pin) == "output":
                    sig[net] = leaf.value("out:%s/%s" % (name, pin))
        for cell in self.order():
            if cell.master == "<assign>":
                sig[cell.pins["Y"]] = self.value(sig, cell.pins["A"], leaf)
                continue
            master = self.masters[cell.master]
            values = [self.value(sig, cell.pins.get(p), leaf) for p in master.inputs]
            for pin, evaluate in master.output_eval.items():
                if pin in cell.pins:
                    sig[cell.pins[pin]] = evaluate(mask, *values)
        self.sig = sig
        self.leaf = leaf
        return sig

    def value(self, sig, net, leaf):
        if net is None:
            raise InputError("%s: an input pin is unconnected" % self.netlist.path)
        if net not in sig:
            self.undriven.add(net)
            sig[net] = leaf.value("undriven:%s:%s" % (self.label, net))
        return sig[net]

    def endpoints(self, ignore_ports):
        """Functional endpoint signatures, keyed alike in both netlists."""
        mask = self.mask
        sig = self.sig
        result = {}
        for name, cell in self.flops.items():
            master = self.master(cell)
            values = [self.value(sig, cell.pins.get(p), self.leaf) for p in master.data_inputs]
            state = master.next_eval(mask, *values)
            if master.inverting != (name in self.flip):
                state ^= mask
            result["reg:" + name] = state
        for name, cell in self.boundaries.items():
            master = self.master(cell)
            for pin, net in cell.pins.items():
                if master.bit_direction(pin) == "input" and pin.split("[")[0] not in master.clocks:
                    result["pin:%s/%s" % (name, pin)] = self.value(sig, net, self.leaf)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not any(re.fullmatch(p, port) for p in ignore_ports):
                result["port:" + port] = self.value(sig, port, self.leaf)
        return result

    def fanout_endpoints(self, nets, ignore_ports):
        """Endpoint keys that a forward walk from nets reaches through logic."""
        seen = set()
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and not any(re.fullmatch(p, net) for p in ignore_ports):
                found.add("port:" + net)
            for cell, pin in self.loads.get(net, ()):
                if cell.master == "<assign>":
                    stack.append(cell.pins["Y"])
                    continue
                master = self.masters[cell.master]
                if master.kind == "comb":
                    stack.extend(cell.pins[p] for p in master.outputs if p in cell.pins)
                elif pin.split("[")[0] in master.clocks:
                    continue
                elif master.kind == "flop":
                    found.add("reg:" + cell.name)
                else:
                    found.add("pin:%s/%s" % (cell.name, pin))
        return found


class Leaves:
    def __init__(self, seed, patterns):
        self.seed = seed
        self.patterns = patterns
        self.values = {}

    def value(self, key):
        """Half the patterns are uniform, a quarter sparse and a quarter dense.

        Sparse and dense patterns reach the corners that uniform ones miss,
        such as a sum of exactly zero, where a sign and a "not positive" flag
        part."""
        if key not in self.values:
            source = random.Random("%s/%s" % (self.seed, key))
            words = [source.getrandbits(self.patterns) for _ in range(9)]
            sparse = words[1] & words[2] & words[3] & words[4]
            dense = words[5] | words[6] | words[7] | words[8]
            half = (1 << (self.patterns // 2)) - 1
            three_quarters = (1 << (3 * self.patterns // 4)) - 1
            full = (1 << self.patterns) - 1
            self.values[key] = (words[0] & half) | (sparse & three_quarters & ~half) | (dense & full & ~three_quarters)
        return self.values[key]


# Patch

class Patcher:
    def __init__(self, base, eco, masters, options):
        self.base = base
        self.eco = eco
        self.masters = masters
        self.options = options
        self.mask = base.mask
        self.cells = []
        self.rewires = []
        self.port_rewires = []
        self.registers = []
        self.built = {}
        # Cones named by --exact are copied gate for gate, with no cut point
        # that simulation alone vouches for.
        self.built_exact = {}
        self.exact_left = 0
        self.depth = {}
        self.inverted = {}
        self.cut_points = 0
        self.complements = 0
        self.counter = 0
        self.index_base_nets()

    def index_base_nets(self):
        low = self.options.min_weight
        high = self.options.patterns - low
        self.table = {}
        self.constants = {}
        scores = {}
        ports = self.base.netlist.ports
        for net, value in self.base.sig.items():
            source = self.base.driver.get(net)
            if source is None or ports.get(net) == "output":
                continue
            cell = source[0]
            if cell is not None and cell.master != "<assign>":
                master = self.masters[cell.master]
                if master.kind == "comb" and master.constant is not None:
                    self.constants.setdefault(master.constant, net)
                    continue
            if not low <= value.bit_count() <= high:
                continue
            buffered = cell is not None and cell.master != "<assign>" and self.masters[cell.master].kind == "comb" \
                and self.masters[cell.master].buffer
            score = (net in ports, buffered, len(self.base.loads.get(net, ())), net)
            if value not in scores or score < scores[value]:
                scores[value] = score
                self.table[value] = net

    def new_net(self):
        self.counter += 1
        return "eco_net_%d" % self.counter

    def new_cell(self, master, pins, origin):
        name = "eco_%d" % (len(self.cells) + 1)
        self.cells.append({"name": name, "master": master, "pins": pins, "from": origin})
        return name

    @property
    def exact(self):
        return self.exact_left > 0

    def cache(self):
        return self.built_exact if self.exact else self.built

    def rebuild(self, net):
        cache = self.cache()
        if net in cache:
            return cache[net]
        value = self.eco.sig[net]
        source = self.eco.driver.get(net)
        cell = source[0] if source else None
        if net in CONSTANTS or (cell is not None and cell.master != "<assign>"
                                and self.eco.master(cell).kind == "comb"
                                and self.eco.master(cell).constant is not None):
            result = self.constant(1 if value else 0, cell)
            self.depth[result] = 0
        elif not self.exact and self.weighty(value) and value in self.table:
            result = self.table[value]
            self.cut_points += 1
            self.depth[result] = 0
        elif not self.exact and self.weighty(value) and value ^ self.mask in self.table:
            result = self.invert(self.table[value ^ self.mask])
            self.cut_points += 1
            self.complements += 1
        elif cell is None:
            result = self.leaf(net, source)
        elif cell.master == "<assign>":
            result = self.rebuild(cell.pins["A"])
        elif self.eco.master(cell).kind == "comb":
            result = self.copy(cell, net)
        else:
            result = self.leaf(net, source)
        cache[net] = result
        return result

    def weighty(self, value):
        return self.options.min_weight <= value.bit_count() <= self.options.patterns - self.options.min_weight

    def constant(self, value, cell):
        if value not in self.constants:
            master = cell.master if cell is not None else ("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L")
            output = self.masters[master].outputs[0] if master in self.masters else ("H" if value else "L")
            net = self.new_net()
            self.new_cell(master, {output: net}, "constant")
            self.constants[value] = net
        return self.constants[value]

    def invert(self, net):
        if net not in self.inverted:
            output = self.new_net()
            self.new_cell(self.options.inverter, {"A": net, "Y": output}, "complement of " + net)
            self.inverted[net] = output
            self.depth[output] = 1
        return self.inverted[net]

    def copy(self, cell, net):
        master = self.eco.master(cell)
        pins = {}
        exact = self.exact
        self.exact_left -= 1
        for pin in master.inputs:
            pins[pin] = self.rebuild(cell.pins[pin])
        self.exact_left += 1
        level = 1 + max((self.depth.get(pins[p], 0) for p in master.inputs), default=0)
        for pin in master.outputs:
            if pin in cell.pins:
                output = self.new_net()
                pins[pin] = output
                (self.built_exact if exact else self.built)[cell.pins[pin]] = output
                self.depth[output] = level
        self.new_cell(cell.master, pins, cell.name)
        for pin in master.outputs:
            value = self.eco.sig.get(cell.pins.get(pin))
            if pin in cell.pins and self.weighty(value) and value not in self.table and not exact:
                self.table[value] = pins[pin]
        return (self.built_exact if exact else self.built)[net]

    def leaf(self, net, source):
        """An ECO leaf that no base net matches: a port or boundary pin that the base leaves open."""
        cell, pin = source if source else (None, None)
        if cell is None and pin is not None:
            if self.base.netlist.ports.get(pin) == "input":
                return pin
            raise InputError("ECO input port %s is not in the base netlist" % pin)
        if cell is None:
            raise InputError("ECO net %s has no driver" % net)
        base_cell = self.base.netlist.cells.get(cell.name)
        if base_cell is None:
            raise InputError("ECO leaf %s/%s has no base instance" % (cell.name, pin))
        if pin in base_cell.pins:
            existing = base_cell.pins[pin]
            if self.base.sig.get(existing) == self.eco.sig[net]:
                return existing
            raise InputError("ECO leaf %s/%s differs from the base pin" % (cell.name, pin))
        output = self.new_net()
        self.rewires.append({"instance": cell.name, "pin": pin, "net": output, "old_net": None,
                             "endpoint": "open output"})
        self.depth[output] = 0
        return output

    def rectify(self, changed, added):
        """Changed registers whose new next state is the old one gated by one base net.

        A late signal, such as the sign of a sum, then passes a single gate,
        where a copied cone would rebuild the logic behind it. Each endpoint
        takes the gate and net that serve the most endpoints."""
        mask = self.mask
        goals = {}
        for key in changed:
            kind, _, name = key.partition(":")
            if kind != "reg" or name in added:
                continue
            # Behind a scan inverter the gate drives the inverter's input,
            # which carries the complement of the next state.
            target = (name + "_scan_inv", "A") if name in self.base.flip else (name, "D")
            old = self.base.netlist.cells[target[0]].pins.get(target[1])
            new_net = self.eco.flops[name].pins.get("D")
            if old not in self.base.sig or new_net not in self.eco.sig:
                continue
            new = self.eco.sig[new_net] ^ (mask if name in self.base.flip else 0)
            goals[key] = (target, old, self.base.sig[old], new)
        fits = {}
        counts = {}
        self.gate_sources = {}
        for key, (_, _, old, new) in goals.items():
            # the gate's signal may come from a base net or from the ECO's own cone
            values = set(self.table)
            for distance, net in self.cone_nets(self.eco.flops[key.partition(":")[2]].pins["D"]):
                value = self.eco.sig[net]
                if value not in self.table and value ^ mask not in self.table:
                    if value not in self.gate_sources or distance > self.gate_sources[value][0]:
                        self.gate_sources[value] = (distance, net)
                    values.add(value)
            found = set()
            if new & ~old & mask == 0:
                for value in values:
                    for gate in (value, value ^ mask):
                        if gate & old == new and self.weighty(gate):
                            found.add(("and", gate))
            if old & ~new & mask == 0:
                for value in values:
                    for gate in (value, value ^ mask):
                        if (gate | old) == new and self.weighty(gate):
                            found.add(("or", gate))
            fits[key] = found
            for choice in found:
                counts[choice] = counts.get(choice, 0) + 1
        chosen = {}
        for key in sorted(fits):
            if fits[key]:
                best = max(fits[key], key=lambda choice: (counts[choice], self.nearness(choice[1])))
                chosen[key] = (goals[key][0], goals[key][1], best)
        return chosen

    def nearness(self, value):
        """Base nets first, then ECO nets the further they lie behind the endpoint."""
        if value in self.table or value ^ self.mask in self.table:
            return (2, 0)
        source = self.gate_sources.get(value) or self.gate_sources.get(value ^ self.mask)
        return (1, source[0])

    def cone_nets(self, net, depth=8):
        """Nets of the ECO's combinational cone behind one net, a few levels deep."""
        found = []
        seen = set()
        frontier = [net]
        for level in range(depth):
            following = []
            for item in frontier:
                source = self.eco.driver.get(item)
                cell = source[0] if source else None
                if cell is None or cell.master == "<assign>" or self.eco.master(cell).kind != "comb":
                    continue
                for pin in self.eco.master(cell).inputs:
                    input_net = cell.pins.get(pin)
                    if input_net in self.eco.sig and input_net not in seen:
                        seen.add(input_net)
                        found.append((level, input_net))
                        following.append(input_net)
            frontier = following
        return found

    # An inverting cell whose output gates an old next state by AND takes the
    # old state's complement as one more OR input of its own, so the late
    # signal passes one cell. An AOI21 takes it into its B input instead.
    WIDER = {"INV": ("NOR2", "B"), "NOR2": ("NOR3", "C"), "AOI21": ("AOI211", "C"), "AOI22": ("AOI221", "C")}

    def widened(self, old, value):
        source = self.gate_sources.get(value)
        if source is None:
            return None
        found = self.eco.driver.get(source[1])
        cell = found[0] if found else None
        if cell is None or cell.master == "<assign>":
            return None
        match = re.fullmatch(r"([A-Z]+\d*)x\w+?_(ASAP7_75t_\w+)", cell.master)
        if not match or match.group(1) not in self.WIDER:
            return None
        pins = {name: self.rebuild(cell.pins[name]) for name in self.eco.master(cell).inputs}
        if match.group(1) == "AOI21":
            # !(A1 A2 + B + !old) keeps the two-high stack of an AOI21: its
            # single input takes B + !old, which is NAND2(old, !B) and early.
            nand = "NAND2x1_%s" % match.group(2)
            if nand not in self.masters:
                return None
            early = self.new_net()
            self.new_cell(nand, {"A": old, "B": self.invert(pins["B"]), "Y": early}, "B of %s with %s" % (cell.name, old))
            self.depth[early] = 1
            pins["B"] = early
            master = cell.master
        else:
            family, pin = self.WIDER[match.group(1)]
            master = "%sx1_%s" % (family, match.group(2))
            if master not in self.masters:
                return None
            pins[pin] = self.invert(old)
        output = self.new_net()
        pins[self.masters[master].outputs[0]] = output
        self.new_cell(master, pins, "%s widened by the complement of %s" % (cell.name, old))
        self.depth[output] = 1 + max(self.depth.get(net, 0) for net in pins.values() if net != output)
        return output

    def gate(self, key, old, choice):
        operation, value = choice
        if operation == "and" and self.options.widen:
            output = self.widened(old, value)
            if output is not None:
                self.gated += 1
                return output
        if value in self.table:
            signal = self.table[value]
        elif value ^ self.mask in self.table:
            signal = self.invert(self.table[value ^ self.mask])
        elif value in self.gate_sources:
            signal = self.rebuild(self.gate_sources[value][1])
        else:
            signal = self.invert(self.rebuild(self.gate_sources[value ^ self.mask][1]))
        output = self.new_net()
        master = self.options.and_gate if operation == "and" else self.options.or_gate
        self.new_cell(master, {"A": old, "B": signal, "Y": output}, "%s of %s" % (operation, key))
        self.depth[output] = 1 + self.depth.get(signal, 0)
        self.gated += 1
        return output

    def run(self, changed, added):
        self.gated = 0
        rectified = self.rectify(changed, added) if self.options.gate_endpoints else {}
        # new registers first, because cones may read them
        for name in added:
            cell = self.eco.flops[name]
            master = self.eco.master(cell)
            outputs = {}
            for pin in master.outputs:
                if pin in cell.pins:
                    output = self.new_net()
                    self.built[cell.pins[pin]] = output
                    self.depth[output] = 0
                    outputs[pin] = output
            self.registers.append({"name": name, "eco_master": cell.master, "outputs": outputs})
        cones = []
        for key in changed:
            before = len(self.cells)
            kind, _, rest = key.partition(":")
            if key in rectified:
                target, old, choice = rectified[key]
                net = self.gate(key, old, choice)
                self.rewires.append({"instance": target[0], "pin": target[1], "net": net, "old_net": old,
                                     "endpoint": key})
                cones.append((len(self.cells) - before, self.depth.get(net, 0), key))
                continue
            if kind == "reg":
                cell = self.eco.flops[rest]
                if any(re.fullmatch(pattern, rest) for pattern in self.options.exact):
                    self.exact_left = self.options.exact_depth
                    for register in self.registers:
                        for pin, output in register["outputs"].items():
                            self.built_exact[self.eco.flops[register["name"]].pins[pin]] = output
                net = self.rebuild(cell.pins["D"])
                self.exact_left = 0
                if rest in added:
                    cones.append((len(self.cells) - before, self.depth.get(net, 0), key))
                    continue
                if rest in self.base.flip:
                    target = (rest + "_scan_inv", "A")
                else:
                    target = (rest, "D")
                for pin in self.masters[self.eco.flops[rest].master].data_inputs:
                    if pin != "D" and cell.pins.get(pin) is not None:
                        raise InputError("register %s: pin %s is not handled" % (rest, pin))
            elif kind == "pin":
                instance, _, pin = rest.partition("/")
                net = self.rebuild(self.eco.netlist.cells[instance].pins[pin])
                target = (instance, pin)
            else:
                net = self.rebuild(rest)
                target = self.port_target(rest)
            if target[0] is None:
                self.port_rewires.append({"port": target[1], "net": net,
                                          "old_net": rest})
            else:
                old = self.base.netlist.cells[target[0]].pins.get(target[1])
                if old == net:
                    continue
                self.rewires.append({"instance": target[0], "pin": target[1], "net": net,
                                     "old_net": old, "endpoint": key})
            cones.append((len(self.cells) - before, self.depth.get(net, 0), key))
        for register in self.registers:
            cell = self.eco.flops[register["name"]]
            register.update(self.scan_twin(register, cell))
        self.cones = cones

    def port_target(self, port):
        source = self.base.driver.get(port)
        cell = source[0] if source else None
        # an output buffer stays, and only its input moves
        if cell is not None and cell.master != "<assign>" and self.masters[cell.master].buffer:
            return (cell.name, self.masters[cell.master].inputs[0])
        return (None, port)

    def scan_twin(self, register, cell):
        master = self.eco.master(cell)
        match = re.fullmatch(r"DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)", cell.master)
        if not match:
            raise InputError("register %s: no scan twin for %s" % (register["name"], cell.master))
        edge, drive, suffix = match.groups()
        twin = "SDF%sx%s_%s" % (edge, drive, suffix)
        data = self.built_exact.get(cell.pins["D"]) or self.built[cell.pins["D"]]
        entry = {"master": twin, "d": data, "clock": self.clock_source(cell), "clock_peers": self.clock_peers(cell)}
        if "QN" in master.outputs:
            entry["qn"] = register["outputs"].get("QN")
            entry["scan_inverter"] = None
        else:
            inverter_out = register["name"] + "_scan_d"
            name = register["name"] + "_scan_inv"
            self.cells.append({"name": name, "master": "INVx1_" + suffix, "pins": {"A": data, "Y": inverter_out},
                               "from": "scan twin of " + register["name"]})
            entry["d"] = inverter_out
            entry["qn"] = register["outputs"].get("Q")
            entry["scan_inverter"] = name
        del register["outputs"]
        return entry

    def clock_source(self, cell):
        net = cell.pins.get("CLK")
        for _ in range(64):
            source = self.eco.driver.get(net)
            if source is None:
                return {"net": net}
            driver, pin = source
            if driver is None:
                return {"port": pin}
            master = self.eco.master(driver)
            if driver.master != "<assign>" and master.kind == "comb" and master.buffer:
                net = driver.pins[master.inputs[0]]
                continue
            return {"instance": driver.name, "pin": pin}
        return {"net": net}

    def clock_peers(self, cell, wanted=5):
        """Base registers on the same ECO clock, nearest first in the register graph."""
        clock = cell.pins.get("CLK")
        peers = []
        seen = {cell.name}
        frontier = [cell.name]
        for _ in range(4):
            following = []
            for name in frontier:
                flop = self.eco.flops[name]
                outputs = [flop.pins[p] for p in self.eco.master(flop).outputs if p in flop.pins]
                for other in self.cone_registers(flop.pins["D"]) + self.fanout_registers(outputs):
                    if other in seen:
                        continue
                    seen.add(other)
                    following.append(other)
                    if other in self.base.flops and self.eco.flops[other].pins.get("CLK") == clock \
                            and not self.broadcast(other):
                        peers.append(other)
            if len(peers) >= wanted or not following:
                break
            frontier = following
        if not peers:
            peers = sorted(n for n, c in self.eco.flops.items() if c.pins.get("CLK") == clock and n in self.base.flops)
        return peers[:wanted]

    def broadcast(self, name, registers=64):
        """A register that feeds many others, such as a reset stage, is no guide to placement."""
        flop = self.eco.flops[name]
        outputs = [flop.pins[p] for p in self.eco.master(flop).outputs if p in flop.pins]
        return len(self.fanout_registers(outputs, stop=registers + 1)) > registers

    def fanout_registers(self, nets, limit=20000, stop=None):
        seen = set()
        found = []
        stack = list(nets)
        while stack and len(seen) < limit and (stop is None or len(found) < stop):
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.eco.loads.get(net, ()):
                if cell.name in self.eco.flops:
                    if cell.name not in found:
                        found.append(cell.name)
                elif cell.master == "<assign>":
                    stack.append(cell.pins["Y"])
                elif self.eco.is_comb(cell):
                    stack.extend(cell.pins[p] for p in self.eco.master(cell).outputs if p in cell.pins)
        return sorted(found)

    def cone_registers(self, net):
        seen = set()
        found = []
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.eco.driver.get(net)
            if not source or source[0] is None:
                continue
            cell = source[0]
            if cell.name in self.eco.flops:
                found.append(cell.name)
            elif cell.master == "<assign>":
                stack.append(cell.pins["A"])
            elif self.eco.is_comb(cell):
                stack.extend(cell.pins[p] for p in self.eco.master(cell).inputs)
        return sorted(found)

    def unloaded(self):
        """Base cells that drive nothing once the patch is in."""
        loads = {net: len(users) for net, users in self.base.loads.items()}
        ports = {p for p, d in self.base.netlist.ports.items() if d == "output"}
        for rewire in self.rewires:
            if rewire["old_net"]:
                loads[rewire["old_net"]] -= 1
        for port in self.port_rewires:
            ports.discard(port["port"])
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                loads[net] = loads.get(net, 0) + 1
        for register in self.registers:
            loads[register["d"]] = loads.get(register["d"], 0) + 1
        removed = []
        stack = [r["old_net"] for r in self.rewires if r["old_net"]] + [p["old_net"] for p in self.port_rewires]
        while stack:
            net = stack.pop()
            if loads.get(net, 0) > 0 or net in ports:
                continue
            source = self.base.driver.get(net)
            if not source or source[0] is None:
                continue
            cell = source[0]
            if cell.name in removed or not self.base.is_comb(cell):
                continue
            outputs = [n for p, n in cell.pins.items() if self.pin_is_output(cell, p)]
            if any(loads.get(n, 0) > 0 or n in ports for n in outputs):
                continue
            removed.append(cell.name)
            for pin, input_net in cell.pins.items():
                if not self.pin_is_output(cell, pin):
                    loads[input_net] -= 1
                    stack.append(input_net)
        return sorted(removed)

    def pin_is_output(self, cell, pin):
        if cell.master == "<assign>":
            return pin == "Y"
        return self.masters[cell.master].bit_direction(pin) == "output"


# Self-check

def apply_patch(netlist, patch, masters, scan_enable):
    cells = netlist.cells
    for cell in patch["cells"]:
        if cell["name"] in cells:
            raise InputError("patch cell %s already exists" % cell["name"])
        cells[cell["name"]] = Cell(cell["name"], cell["master"], dict(cell["pins"]))
    for register in patch["registers"]:
        pins = {"D": register["d"], "SE": scan_enable, "SI": scan_enable}
        if register["qn"]:
            pins["QN"] = register["qn"]
        cells[register["name"]] = Cell(register["name"], register["master"], pins)
    for rewire in patch["rewires"]:
        cell = cells.get(rewire["instance"])
        if cell is None:
            raise InputError("patch rewires %s, which is no base instance" % rewire["instance"])
        cell.pins[rewire["pin"]] = rewire["net"]
    # A rewired port keeps its name, so its old net is renamed and the port
    # takes the new net through an alias.
    for rewire in patch["ports"]:
        port = rewire["port"]
        for cell in list(cells.values()):
            for pin, net in list(cell.pins.items()):
                if net == port:
                    cell.pins[pin] = "eco_detached_" + port
        name = "eco_port_" + port
        cells[name] = Cell(name, "<assign>", {"A": rewire["net"], "Y": port})


def self_check(base_path, eco, masters, patch, options):
    patched = Netlist(base_path)
    patched.scanned = True
    apply_patch(patched, patch, masters, options.scan_enable)
    missing = patched.masters_in_use() - set(masters)
    if missing:
        raise InputError("patch uses cells with no Liberty function: " + ", ".join(sorted(missing)))
    model = Model(patched, masters, options, "patched")
    eco_model = Model(eco.netlist, masters, options, "eco")
    failures = []
    for seed in range(options.check_seed, options.check_seed + options.check_rounds):
        model.simulate(seed, options.patterns, {options.scan_enable: 0})
        eco_model.simulate(seed, options.patterns, {options.scan_enable: 0})
        ours = model.endpoints(options.ignore_port)
        theirs = eco_model.endpoints(options.ignore_port)
        if model.undriven:
            failures.append("undriven nets in the patched netlist: " + ", ".join(sorted(model.undriven)[:5]))
        for key, value in sorted(theirs.items()):
            if key not in ours:
                failures.append("%s: missing in the patched netlist" % key)
            elif ours[key] != value:
                differing = (ours[key] ^ value).bit_count()
                failures.append("%s: differs in %d of %d patterns (seed %d)" % (key, differing, options.patterns, seed))
    return len(theirs), failures


# Main

def main():
    parser = argparse.ArgumentParser(description="Netlist patch that turns a routed base netlist into an ECO netlist.")
    parser.add_argument("--base", required=True, help="base netlist written from the routed database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL, before scan")
    parser.add_argument("--out", help="patch JSON to write")
    parser.add_argument("--check-patch", help="self-check this patch JSON instead of computing one")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(flow_home, "platforms/asap7/lib/NLDM") if flow_home else None)
    parser.add_argument("--corner", default="TT", help="corner whose Liberty files are read (functions only)")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-seed", type=int, default=2, help="first seed of the self-check")
    parser.add_argument("--check-rounds", type=int, default=2, help="self-check rounds, each on a seed of its own")
    parser.add_argument("--min-weight", type=int, default=4,
                        help="a signature with fewer ones or zeros than this never serves as a cut point")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--ignore-port", action="append", default=None,
                        help="regular expression of output ports left out of the comparison (default scan_out)")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--no-widen", dest="widen", action="store_false",
                        help="gate an old next state with a two-input AND, never widen the signal's own cell")
    parser.add_argument("--copy-cones", dest="gate_endpoints", action="store_false",
                        help="copy every changed cone, never gate a register's old next state")
    parser.add_argument("--exact", action="append", default=[],
                        help="regular expression of registers whose cones are copied gate for gate, --exact-depth levels deep")
    parser.add_argument("--exact-depth", type=int, default=4,
                        help="levels of logic behind an --exact register that are copied with no cut point")
    options = parser.parse_args()
    options.ignore_port = options.ignore_port or [r"scan_out(\[\d+\])?"]
    try:
        return run(options)
    except (InputError, OSError) as error:
        print("eco_patch: error: %s" % error, file=sys.stderr)
        return EXIT_INPUT


def run(options):
    start = time.time()
    if not options.liberty_dir or not os.path.isdir(options.liberty_dir):
        raise InputError("no Liberty folder; set FLOW_HOME or --liberty-dir")
    base_netlist = Netlist(options.base)
    base_netlist.scanned = True
    eco_netlist = Netlist(options.eco)
    wanted = base_netlist.masters_in_use() | eco_netlist.masters_in_use() | {options.inverter, options.and_gate, options.or_gate} \
        | {"%sx1_ASAP7_75t_%s" % (family, vt) for family in ("NOR2", "NOR3", "AOI211", "AOI221") for vt in ("L", "SL", "R")}
    for master in eco_netlist.masters_in_use():
        match = re.fullmatch(r"DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)", master)
        if match:
            wanted |= {"SDF%sx%s_%s" % match.groups(), "INVx1_" + match.group(3)}
    patch = None
    if options.check_patch:
        with open(options.check_patch) as handle:
            patch = json.load(handle)
        wanted |= {c["master"] for c in patch["cells"]} | {r["master"] for r in patch["registers"]}
    masters = load_masters(liberty_files(options.liberty_dir, options.corner), wanted)
    print("read: base %d cells, ECO %d cells, %d Liberty cells (%.1f s)" % (
        len(base_netlist.cells), len(eco_netlist.cells), len(masters), time.time() - start))

    fixed = {options.scan_enable: 0}
    base = Model(base_netlist, masters, options, "base")
    eco = Model(eco_netlist, masters, options, "eco")
    if options.scan_enable not in base_netlist.ports:
        raise InputError("base netlist has no port %s" % options.scan_enable)
    base.simulate(options.seed, options.patterns, fixed)
    eco.simulate(options.seed, options.patterns, fixed)
    for model in (base, eco):
        if model.undriven:
            raise InputError("%s: undriven nets read by logic: %s" % (
                model.netlist.path, ", ".join(sorted(model.undriven)[:5])))
    base_ends = base.endpoints(options.ignore_port)
    eco_ends = eco.endpoints(options.ignore_port)
    added = sorted(n for n in eco.flops if n not in base.flops)
    dropped = sorted(n for n in base.flops if n not in eco.flops)
    unknown = sorted(k for k in eco_ends if k not in base_ends and not (k.startswith("reg:") and k[4:] in added))
    if unknown:
        raise InputError("ECO endpoints with no base counterpart: " + ", ".join(unknown[:5]))
    differing = {k for k, v in eco_ends.items() if k not in base_ends or base_ends[k] != v}

    # A change that shows in few patterns can slip through the simulation, so
    # every endpoint that a new register reaches is rebuilt as well.
    new_outputs = [eco.flops[n].pins[p] for n in added for p in eco.master(eco.flops[n]).outputs
                   if p in eco.flops[n].pins]
    reached = eco.fanout_endpoints(new_outputs, options.ignore_port) & set(eco_ends)
    changed = sorted(differing | reached)
    print("simulated: %d patterns, %d endpoints, %d changed (%d more reached by a new register), "
          "%d new registers, %d base registers not in the ECO"
          % (options.patterns, len(eco_ends), len(changed), len(changed) - len(differing), len(added), len(dropped)))

    if patch is None:
        patcher = Patcher(base, eco, masters, options)
        patcher.run(changed, added)
        patch = {
            "format": "eco_patch 1",
            "base": options.base,
            "eco": options.eco,
            "names": "database names: brackets escaped with a backslash, bus bits as name[index]",
            "note": "checked by random simulation only; the patched database needs its own equivalence proof",
            "cells": patcher.cells,
            "nets": sorted({n for c in patcher.cells for n in c["pins"].values() if n.startswith("eco_net_")}
                           | {r["qn"] for r in patcher.registers if r["qn"]}
                           | {c["pins"]["Y"] for c in patcher.cells if c["name"].endswith("_scan_inv")}),
            "registers": patcher.registers,
            "rewires": patcher.rewires,
            "ports": patcher.port_rewires,
            "unloaded": patcher.unloaded(),
            "changed_endpoints": changed,
            "base_registers_not_in_eco": dropped,
        }
        report(patch, patcher, changed)
    else:
        print("patch: %s, %d cells, %d registers, %d rewires" % (
            options.check_patch, len(patch["cells"]), len(patch["registers"]), len(patch["rewires"])))

    endpoints, failures = self_check(options.base, eco, masters, patch, options)
    if options.out and not options.check_patch:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        patch["self_check"] = {"seeds": list(range(options.check_seed, options.check_seed + options.check_rounds)),
                               "patterns": options.patterns,
                               "endpoints": endpoints, "failures": len(failures)}
        with open(options.out, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        print("wrote %s" % options.out)
    if failures:
        print("self-check: FAIL, %d differences on %d endpoints in %d rounds"
              % (len(failures), endpoints, options.check_rounds))
        for line in failures[:20]:
            print("  " + line)
        return EXIT_MISMATCH
    print("self-check: pass, %d endpoints equal in %d rounds of %d fresh patterns (seeds from %d), %.1f s"
          % (endpoints, options.check_rounds, options.patterns, options.check_seed, time.time() - start))
    print("note: random simulation only; the patched database still needs its equivalence proof")
    return 0


def report(patch, patcher, changed):
    kinds = {}
    for key in changed:
        kinds[key.split(":")[0]] = kinds.get(key.split(":")[0], 0) + 1
    masters = {}
    for cell in patch["cells"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("endpoints changed: %d (%s)" % (len(changed), ", ".join("%s %d" % k for k in sorted(kinds.items()))))
    print("cells added: %d (%s)" % (len(patch["cells"]), ", ".join("%s %d" % m for m in sorted(masters.items()))))
    print("registers added: %d (%s)" % (len(patch["registers"]), ", ".join(
        "%s as %s" % (r["name"], r["master"]) for r in patch["registers"])))
    print("cut points: %d, %d of them through an inverter" % (patcher.cut_points, patcher.complements))
    print("endpoints gated by one base net: %d" % patcher.gated)
    print("rewires: %d pins, %d ports" % (len(patch["rewires"]), len(patch["ports"])))
    print("unloaded base cells: %d" % len(patch["unloaded"]))
    print("added and removed: %d cells" % (len(patch["cells"]) + len(patch["registers"]) + len(patch["unloaded"])))
    if patcher.cones:
        cells, depth, key = max(patcher.cones)
        print("worst cone: %s, %d new cells, %d levels of new logic" % (key, cells, depth))


if __name__ == "__main__":
    sys.exit(main())

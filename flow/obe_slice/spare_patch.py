#!/usr/bin/env python3
"""Metal-only netlist patch that rebuilds changed next-state cones from the spare cells of a routed slice."""

import argparse
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import InputError, Netlist, liberty_files, load_masters  # noqa: E402

RANDOM_LEAVES = eco_patch.Leaves

EXIT_INPUT = 2
EXIT_MISMATCH = 3

# Tables over the leaves are exact, so their size bounds the cone.
MAX_LEAVES = 20
CONSTANTS = {"1'b0": 0, "1'b1": 1}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


# Spare kinds

def spare_kinds(path):
    with open(path) as stream:
        text = stream.read()
    block = re.search(r"set spare_masters \{(.*?)\}", text, re.S)
    tie = re.search(r"set spare_tie_master (\S+)", text)
    if not block or not tie:
        raise InputError("%s: no spare_masters or spare_tie_master" % path)
    words = block.group(1).split()
    if len(words) % 2:
        raise InputError("%s: spare_masters is not a list of kind and master" % path)
    kinds = dict(zip(words[0::2], words[1::2]))
    return kinds, tie.group(1)


def logic_kinds(kinds):
    return {kind: master for kind, master in kinds.items() if kind != "flop"}


# Netlist graph

class Graph:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        for cell in netlist.cells.values():
            for pin, net in cell.pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (cell, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((cell, pin))
                elif direction is None:
                    raise InputError("%s: pin %s of %s is not in its Liberty cell" % (netlist.path, pin, cell.name))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)

    def direction(self, cell, pin):
        if cell.master == "<assign>":
            return "output" if pin == "Y" else "input"
        return self.masters[cell.master].bit_direction(pin)

    def kind(self, cell):
        return "assign" if cell.master == "<assign>" else self.masters[cell.master].kind

    def inputs(self, cell):
        if cell.master == "<assign>":
            return ["A"]
        return self.masters[cell.master].inputs

    def outputs(self, cell):
        if cell.master == "<assign>":
            return ["Y"]
        return [pin for pin in self.masters[cell.master].outputs if pin in cell.pins]

    def evaluate(self, cell, values, mask):
        """Output tables of a combinational cell from the tables of its input pins."""
        if cell.master == "<assign>":
            return {"Y": values["A"]}
        master = self.masters[cell.master]
        arguments = [values[pin] for pin in master.inputs]
        return {pin: evaluate(mask, *arguments) for pin, evaluate in master.output_eval.items() if pin in cell.pins}


# Exact tables

class Tables:
    """Every leaf is a variable, and a table holds one bit for each assignment of the leaves."""

    def __init__(self, leaves):
        if len(leaves) > MAX_LEAVES:
            raise InputError("the cone reads %d leaves, more than the %d that exact tables allow" % (len(leaves), MAX_LEAVES))
        self.leaves = list(leaves)
        self.size = 1 << len(leaves)
        self.mask = (1 << self.size) - 1
        self.variable = {}
        for index, leaf in enumerate(self.leaves):
            half = 1 << index
            block = ((1 << half) - 1) << half
            self.variable[leaf] = block * (self.mask // ((1 << (2 * half)) - 1))

    def leaf_value(self, graph, leaf, cell, pin):
        """Table of an output pin of a leaf: a port, a register's output or a box pin."""
        kind = leaf.split(":", 1)[0]
        value = self.variable[leaf]
        if kind != "reg":
            return value
        master = graph.masters[cell.master]
        state = value ^ self.mask if master.inverting else value
        return master.output_eval[pin](self.mask, state, state ^ self.mask)


def leaf_key(graph, net):
    """The leaf that drives a net, or None where combinational logic does."""
    source = graph.driver.get(net)
    if source is None:
        raise InputError("%s: net %s has no driver" % (graph.netlist.path, net))
    cell, pin = source
    if cell is None:
        return "port:" + pin, None, None
    kind = graph.kind(cell)
    if kind in ("comb", "assign"):
        return None, cell, pin
    if kind == "flop":
        return "reg:" + cell.name, cell, pin
    return "box:%s/%s" % (cell.name, pin), cell, pin


def cone_table(graph, tables, net, memo):
    """Table of a net, evaluated back to the leaves; a net beyond them is an error."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        if current in CONSTANTS:
            memo[current] = tables.mask if CONSTANTS[current] else 0
            continue
        leaf, cell, pin = leaf_key(graph, current)
        if leaf:
            if leaf not in tables.variable:
                raise InputError("%s: net %s reads %s, which is no leaf of the cone" % (graph.netlist.path, current, leaf))
            memo[current] = tables.leaf_value(graph, leaf, cell, pin)
            continue
        inputs = [cell.pins.get(name) for name in graph.inputs(cell)]
        if None in inputs:
            raise InputError("%s: an input of %s is open" % (graph.netlist.path, cell.name))
        if expanded:
            values = graph.evaluate(cell, dict(zip(graph.inputs(cell), (memo[n] for n in inputs))), tables.mask)
            for name, value in values.items():
                memo[cell.pins[name]] = value
        else:
            stack.append((current, True))
            stack.extend((n, False) for n in inputs if n not in memo)
    return memo[net]


def base_closure(graph, tables):
    """Tables of every base net whose whole fan-in lies on the leaves."""
    known = {}
    for leaf in tables.leaves:
        kind, name = leaf.split(":", 1)
        if kind == "net":
            if name not in graph.driver:
                raise InputError("%s has no driven net %s" % (graph.netlist.path, name))
            known[name] = tables.variable[leaf]
            continue
        if kind == "port":
            if graph.netlist.ports.get(name) != "input":
                raise InputError("%s has no input port %s" % (graph.netlist.path, name))
            known[name] = tables.variable[leaf]
            continue
        cell_name, _, pin = name.partition("/")
        cell = graph.netlist.cells.get(cell_name)
        if cell is None:
            raise InputError("%s has no instance %s, which the cone reads" % (graph.netlist.path, cell_name))
        if kind == "reg":
            if graph.kind(cell) != "flop":
                raise InputError("%s: %s is no register" % (graph.netlist.path, cell_name))
            for output in graph.outputs(cell):
                known[cell.pins[output]] = tables.leaf_value(graph, leaf, cell, output)
        else:
            if pin not in cell.pins:
                raise InputError("%s: pin %s of %s is open" % (graph.netlist.path, pin, cell_name))
            known[cell.pins[pin]] = tables.variable[leaf]
    for net, value in CONSTANTS.items():
        known[net] = tables.mask if value else 0
    pending = {}
    ready = []
    for cell in graph.netlist.cells.values():
        if not cell.pins or graph.kind(cell) not in ("comb", "assign"):
            continue
        inputs = [cell.pins.get(pin) for pin in graph.inputs(cell)]
        missing = sum(1 for net in inputs if net not in known)
        if None in inputs:
            continue
        pending[cell.name] = missing
        if missing == 0:
            ready.append(cell)
    waiting = {}
    for name, missing in pending.items():
        if missing:
            cell = graph.netlist.cells[name]
            for net in set(cell.pins[pin] for pin in graph.inputs(cell)):
                if net not in known:
                    waiting.setdefault(net, []).append(cell)
    while ready:
        cell = ready.pop()
        values = graph.evaluate(cell, {pin: known[cell.pins[pin]] for pin in graph.inputs(cell)}, tables.mask)
        for pin, value in values.items():
            net = cell.pins[pin]
            if net in known:
                continue
            known[net] = value
            for user in waiting.pop(net, ()):
                pending[user.name] -= sum(1 for p in graph.inputs(user) if user.pins[p] == net)
                if pending[user.name] == 0:
                    ready.append(user)
    return known


# Layout

def read_places(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    units = int(units.group(1))
    places = {}
    for name in ("COMPONENTS", "PINS"):
        start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
        end = re.search(r"^END %s" % name, text, re.M)
        if not start or not end:
            raise InputError("%s: no %s section" % (path, name))
        count = 0
        for statement in text[start.end():end.start()].split(";"):
            if not statement.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not match:
                raise InputError("%s: cannot read %s entry %r" % (path, name, statement.strip()[:60]))
            count += 1
            if place:
                key = match.group(1) if name == "COMPONENTS" else "port:" + match.group(1)
                places[key] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif name == "COMPONENTS":
                raise InputError("%s: component %s is not placed" % (path, match.group(1)))
        if count != int(start.group(1)):
            raise InputError("%s: %s says %s entries, %d read" % (path, name, start.group(1), count))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Input choice

def table_array(value, size):
    width = max(size, 8)
    return numpy.unpackbits(numpy.frombuffer(value.to_bytes(width // 8, "little"), dtype=numpy.uint8),
                            bitorder="little")[:size].astype(numpy.uint64)


def support(value, tables):
    return sum(1 for leaf in tables.leaves
               if ((value & tables.variable[leaf]) >> (tables.variable[leaf] & -tables.variable[leaf]).bit_length() - 1)
               & tables.mask != value & ~tables.variable[leaf] & tables.mask)


def read_arrivals(path):
    """Latest arrival of each net and required time at each register's D pin, in ps."""
    arrivals = {}
    required = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("net", "required"):
                raise InputError("%s:%d: unparsed line" % (path, number))
            (arrivals if fields[0] == "net" else required)[fields[1]] = float(fields[2])
    if not arrivals or not required:
        raise InputError("%s holds no arrivals or no required times" % path)
    return arrivals, required


def choose_inputs(target, candidates, tables, nearness, lateness=None, far=float("inf")):
    """An irredundant set of base nets that decides the target.

    All candidates start in the set, and each is dropped in turn if the rest
    still decide the target: single leaves and far nets go first, so that
    wide nets near the register, such as its old next state or a decode,
    stay and spare the gates that would rebuild them. Codes are hashed sums
    of the chosen columns."""
    size = tables.size
    wanted = table_array(target, size)
    generator = numpy.random.default_rng(1)
    weights = {net: numpy.uint64(generator.integers(1, 2 ** 63)) | numpy.uint64(1) for net, _ in candidates}
    columns = {net: table_array(value, size) * weights[net] for net, value in candidates}
    total = numpy.zeros(size, dtype=numpy.uint64)
    for column in columns.values():
        total += column

    def decided(codes):
        return len(numpy.unique(codes)) == len(numpy.unique(codes * numpy.uint64(2) + wanted))

    if not decided(total):
        raise InputError("the base nets on the leaves do not decide the new next state")
    # Nets that arrive too late for another gate are dropped first, the
    # latest before the others, then nets whose every pin lies far from the
    # register, whose new branch would cross the crowded band.
    lateness = lateness or {}
    order = sorted(candidates, key=lambda item: (-lateness.get(item[0], 0), -(nearness(item[0]) > far),
                                                 support(item[1], tables), -nearness(item[0]), item[0]))
    chosen = [net for net, _ in order]
    for net, _ in order:
        trial = total - columns[net]
        if decided(trial):
            total = trial
            chosen.remove(net)
    return list(reversed(chosen))


def bits(value, size):
    return format(value, "0%db" % size)[::-1] if size else ""


# Commands

def read_netlists(options, kinds, tie):
    base = Netlist(options.base)
    eco = Netlist(options.eco)
    wanted = base.masters_in_use() | eco.masters_in_use() | set(kinds.values()) | {tie}
    masters = load_masters(liberty_files(options.liberty_dir, options.corner), wanted)
    return Graph(base, masters), Graph(eco, masters), masters


def register_name(name):
    """A register as the checker names it, in the database form of the netlists."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")


def read_witness(path, registers):
    """Leaf values under which each changed register shows its change, by the value at the leaf's output pin."""
    witness = {name: {} for name in registers}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[2] not in ("0", "1"):
                raise InputError("%s:%d: expected register, leaf and 0 or 1" % (path, number))
            register = register_name(words[0])
            if register not in witness:
                raise InputError("%s:%d: %s is no changed register" % (path, number, words[0]))
            witness[register][register_name(words[1])] = int(words[2])
    for name, leaves in witness.items():
        if not leaves:
            raise InputError("%s gives no leaf values for %s" % (path, name))
    return witness


class WitnessLeaves:
    """Random leaf values, and for each witness a share of the patterns with its leaves held."""

    groups = []
    share = 0

    def __init__(self, seed, patterns):
        self.random = RANDOM_LEAVES(seed, patterns)
        self.patterns = patterns
        self.values = {}

    def value(self, key):
        if key not in self.values:
            value = self.random.value(key)
            width = self.share
            for index, group in enumerate(self.groups):
                if key in group:
                    low = self.patterns - (index + 1) * width
                    field = ((1 << width) - 1) << low
                    value = (value & ~field) | (field if group[key] else 0)
            self.values[key] = value
        return self.values[key]


def simulate(graph, label, options, groups):
    graph.netlist.scanned = True
    model = eco_patch.Model(graph.netlist, graph.masters, options, label)
    saved = eco_patch.Leaves
    WitnessLeaves.groups = groups
    WitnessLeaves.share = options.witness_patterns
    eco_patch.Leaves = WitnessLeaves
    try:
        model.simulate(options.seed, options.patterns + options.witness_patterns * len(groups), {options.scan_enable: 0})
    finally:
        eco_patch.Leaves = saved
    if model.undriven:
        raise InputError("%s: undriven nets read by logic: %s" % (graph.netlist.path, ", ".join(sorted(model.undriven)[:5])))
    return model


def command_cone(options):
    kinds, tie = spare_kinds(options.spares)
    with open(options.registers) as stream:
        registers = [register_name(line.strip()) for line in stream if line.strip()]
    if not registers:
        raise InputError("%s names no register" % options.registers)
    base, eco, masters = read_netlists(options, kinds, tie)
    places = read_places(options.layout)
    targets = []
    for name in registers:
        eco_cell = eco.netlist.cells.get(name)
        base_cell = base.netlist.cells.get(name)
        if eco_cell is None or base_cell is None:
            raise InputError("register %s is not in both netlists" % name)
        if eco.kind(eco_cell) != "flop" or base.kind(base_cell) != "flop":
            raise InputError("%s is no register in both netlists" % name)
        if base.netlist.cells.get(name + "_scan_inv"):
            raise InputError("%s has a scan inverter, which the patch does not handle" % name)
        targets.append((name, eco_cell.pins["D"], base_cell.pins["D"]))

    # Signatures with the witness leaves held, so that a net that carries the
    # change never matches the base net that lacks it
    groups = []
    for name, leaves in read_witness(options.witness, registers).items():
        group = {}
        for leaf, value in leaves.items():
            cell = eco.netlist.cells.get(leaf)
            if cell is None or eco.kind(cell) != "flop":
                raise InputError("witness leaf %s is no register of %s" % (leaf, options.eco))
            outputs = eco.outputs(cell)
            master = masters[cell.master]
            state = 0 if not master.inverting else 1
            shown = master.output_eval[outputs[0]](1, state, state ^ 1)
            group["reg:" + leaf] = value if shown == 0 else 1 - value
        groups.append(group)
    base_model = simulate(base, "base", options, groups)
    eco_model = simulate(eco, "eco", options, groups)
    patterns = base_model.mask.bit_length()
    for name, eco_net, base_net in targets:
        if eco_model.sig[eco_net] == base_model.sig[base_net]:
            raise InputError("the simulation shows no change of %s, so its witness does not hold" % name)

    anchors = [places[name] for name in registers if name in places]
    if len(anchors) != len(registers):
        raise InputError("a changed register is not placed in %s" % options.layout)

    def pins_of(net):
        found = []
        source = base.driver.get(net)
        if source and source[0] is not None:
            found.append(source[0].name)
        elif source:
            found.append("port:" + source[1])
        found += [cell.name for cell, _ in base.loads.get(net, ())]
        return [places[name] for name in found if name in places]

    nearness_memo = {}

    def nearness(net):
        if net not in nearness_memo:
            nearness_memo[net] = min((distance(p, a) for p in pins_of(net) for a in anchors), default=1e9)
        return nearness_memo[net]

    # base nets by signature, the nearest to the registers where several match
    low = options.min_weight
    signatures = {}
    for net, value in base_model.sig.items():
        source = base.driver.get(net)
        if net in CONSTANTS or source is None or net.startswith("spare_"):
            continue
        if source[0] is not None and (source[0].name.startswith("spare_") or base.kind(source[0]) == "boundary"
                                      and not source[0].name in base.netlist.cells):
            continue
        if base.netlist.ports.get(net) == "output" or not low <= value.bit_count() <= patterns - low:
            continue
        if value not in signatures or nearness(net) < nearness(signatures[value]):
            signatures[value] = net

    # Cut points: the first nets behind each new next state that a base net
    # matches and whose cone is wider than --cut-width leaves. Narrower cones
    # are followed to their registers and ports, so that the base's own
    # decodes of those come into the tables.
    widths = {}

    def width(net):
        if net not in widths:
            found = set()
            stack = [net]
            seen = set()
            while stack and len(found) <= options.cut_width:
                current = stack.pop()
                if current in seen or current in CONSTANTS:
                    continue
                seen.add(current)
                leaf, cell, _ = leaf_key(eco, current)
                if leaf:
                    found.add(leaf)
                else:
                    stack.extend(cell.pins[p] for p in eco.inputs(cell))
            widths[net] = len(found)
        return widths[net]

    leaves = {}
    cuts = 0
    for name, eco_net, _ in targets:
        seen = set()
        stack = [eco_net]
        while stack:
            net = stack.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            leaf, cell, pin = leaf_key(eco, net)
            if leaf:
                leaves[net] = (leaf, False)
                continue
            value = eco_model.sig.get(net)
            if net != eco_net and width(net) <= options.cut_width:
                value = None
            if net != eco_net and value in signatures:
                leaves[net] = ("net:" + signatures[value], False)
                cuts += 1
                continue
            if net != eco_net and value is not None and value ^ eco_model.mask in signatures:
                leaves[net] = ("net:" + signatures[value ^ eco_model.mask], True)
                cuts += 1
                continue
            stack.extend(cell.pins[p] for p in eco.inputs(cell))
    tables = Tables(sorted({leaf for leaf, _ in leaves.values()}))
    print("cone: %d registers, %d leaves (%d cut points matched by %d signature patterns), %d assignments" % (
        len(targets), len(tables.leaves), cuts, patterns, tables.size))

    memo = {}
    for net, (leaf, inverted) in leaves.items():
        if leaf.startswith("net:"):
            memo[net] = tables.variable[leaf] ^ (tables.mask if inverted else 0)
    wanted = {name: cone_table(eco, tables, eco_net, memo) for name, eco_net, _ in targets}
    known = base_closure(base, tables)

    # candidates: one base net for each table, the nearest to the registers
    best = {}
    for net, value in known.items():
        if net in CONSTANTS or value in (0, tables.mask) or net.startswith("spare_"):
            continue
        source = base.driver.get(net)
        if source and source[0] is not None and source[0].name.startswith("spare_"):
            continue
        if base.netlist.ports.get(net) == "output":
            continue
        if value not in best or nearness(net) < nearness(best[value]):
            best[value] = net
    candidates = sorted(((net, value) for value, net in best.items()), key=lambda item: item[0])
    print("base nets on the leaves: %d, %d distinct tables" % (len(known), len(candidates)))

    arrivals, required = read_arrivals(options.arrivals) if options.arrivals else ({}, {})
    outputs = []
    inputs = []
    for name, _, old in targets:
        lateness = {}
        if name in required:
            for net, _ in candidates:
                if net not in arrivals:
                    raise InputError("%s gives no arrival for base net %s" % (options.arrivals, net))
                room = required[name] - arrivals[net]
                if room < options.late_room:
                    lateness[net] = arrivals[net]
        elif arrivals:
            raise InputError("%s gives no required time for %s" % (options.arrivals, name))
        direct = best.get(wanted[name])
        if direct and direct not in lateness:
            chosen = [direct]
        else:
            chosen = choose_inputs(wanted[name], candidates, tables, nearness, lateness, options.far_um)
        print("%s: next state from %d base nets: %s" % (name, len(chosen), " ".join(chosen)))
        for net in chosen:
            if net not in inputs:
                inputs.append(net)
        outputs.append({"register": name, "old_d": old, "table": "%x" % wanted[name]})

    # the cone as a table over the chosen nets, free where no leaf assignment reaches
    columns = [bits(known[net], tables.size) for net in inputs]
    rows = {}
    for index, output in enumerate(outputs):
        target = bits(int(output["table"], 16), tables.size)
        for assignment in range(tables.size):
            code = "".join(column[assignment] for column in reversed(columns))
            seen = rows.setdefault((index, code), target[assignment])
            if seen != target[assignment]:
                raise InputError("the chosen nets do not decide %s" % output["register"])
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "cone.sv"), "w") as stream:
        stream.write("// next states of %s over base nets, written by flow/obe_slice/spare_patch.py\n"
                     % ", ".join(registers))
        ports = ["input logic in_%d" % i for i in range(len(inputs))] + ["output logic out_%d" % i for i in range(len(outputs))]
        stream.write("module spare_cone (\n  %s\n);\n\n" % ",\n  ".join(ports))
        stream.write("  logic [%d:0] code;\n\n" % (len(inputs) - 1))
        stream.write("  assign code = {%s};\n" % ", ".join("in_%d" % i for i in reversed(range(len(inputs)))))
        for index in range(len(outputs)):
            stream.write("\n  always_comb begin\n    case (code)\n")
            for (row, code), value in sorted(rows.items()):
                if row == index:
                    stream.write("      %d'b%s: out_%d = 1'b%s;\n" % (len(inputs), code, index, value))
            stream.write("      default: out_%d = 1'bx;\n    endcase\n  end\n" % index)
        stream.write("\nendmodule\n")
    if arrivals:
        with open(os.path.join(options.out, "delays.txt"), "w") as stream:
            for index, net in enumerate(inputs):
                stream.write("in_%d %.1f\n" % (index, arrivals[net]))
            for index, output in enumerate(outputs):
                stream.write("out_%d %.1f\n" % (index, required[output["register"]]))
    with open(os.path.join(options.out, "masters.txt"), "w") as stream:
        stream.write("".join(master + "\n" for master in logic_kinds(kinds).values()))
    cone = {"format": "spare_cone 1", "base": options.base, "eco": options.eco, "leaves": tables.leaves,
            "inputs": [{"port": "in_%d" % i, "net": net, "table": "%x" % known[net]} for i, net in enumerate(inputs)],
            "outputs": [dict(output, port="out_%d" % i) for i, output in enumerate(outputs)]}
    with open(os.path.join(options.out, "cone.json"), "w") as stream:
        json.dump(cone, stream, indent=1)
        stream.write("\n")
    print("wrote %s/cone.sv: %d inputs, %d outputs" % (options.out, len(inputs), len(outputs)))
    return 0


def read_cone(path):
    with open(path) as stream:
        cone = json.load(stream)
    if cone.get("format") != "spare_cone 1":
        raise InputError("%s: unknown format %s" % (path, cone.get("format")))
    return cone


def patch_tables(cells, inputs, masters, mask):
    """Tables of the nets of a patch's cells, from the tables of the base nets they read."""
    known = dict(inputs)
    left = list(cells)
    while left:
        progress = False
        for cell in list(left):
            master = masters[cell["master"]]
            if all(cell["pins"].get(pin) in known for pin in master.inputs):
                arguments = [known[cell["pins"][pin]] for pin in master.inputs]
                for pin, evaluate in master.output_eval.items():
                    if pin in cell["pins"]:
                        known[cell["pins"][pin]] = evaluate(mask, *arguments)
                left.remove(cell)
                progress = True
        if not progress:
            raise InputError("the patch's cells read nets that nothing drives: %s" % ", ".join(c["name"] for c in left))
    return known


def command_assign(options):
    kinds, tie = spare_kinds(options.spares)
    spare_masters = logic_kinds(kinds)
    cone = read_cone(options.cone)
    mapped = Netlist(options.mapped)
    base = Netlist(options.base)
    masters = load_masters(liberty_files(options.liberty_dir, options.corner),
                           base.masters_in_use() | mapped.masters_in_use() | set(kinds.values()) | {tie})
    mapped_graph = Graph(mapped, masters)
    base_graph = Graph(base, masters)
    places = read_places(options.layout)
    size = 1 << len(cone["leaves"])
    mask = (1 << size) - 1
    kind_of = {master: kind for kind, master in spare_masters.items()}

    # the mapped cone, checked on every leaf assignment
    port_net = {item["port"]: item["net"] for item in cone["inputs"]}
    tables = {item["port"]: int(item["table"], 16) for item in cone["inputs"]}
    gates = []
    for cell in mapped.cells.values():
        if cell.master == "<assign>":
            continue
        if cell.master not in kind_of:
            raise InputError("%s: %s is a %s, which is no spare kind" % (options.mapped, cell.name, cell.master))
        gates.append(cell)
    order = []
    memo = dict(tables)
    left = list(mapped.cells.values())
    while left:
        progress = False
        for cell in list(left):
            inputs = [cell.pins.get(pin) for pin in mapped_graph.inputs(cell)]
            if all(net in memo or net in CONSTANTS for net in inputs):
                values = {pin: memo[net] if net in memo else (mask if CONSTANTS[net] else 0)
                          for pin, net in zip(mapped_graph.inputs(cell), inputs)}
                for pin, value in mapped_graph.evaluate(cell, values, mask).items():
                    memo[cell.pins[pin]] = value
                order.append(cell)
                left.remove(cell)
                progress = True
        if not progress:
            raise InputError("%s: a loop or an undriven net among %d cells" % (options.mapped, len(left)))
    for output in cone["outputs"]:
        if memo.get(output["port"]) != int(output["table"], 16):
            print("mapped cone: FAIL, %s differs from the next state of %s" % (output["port"], output["register"]))
            return EXIT_MISMATCH
    print("mapped cone: %d gates, equal to the new next states on all %d leaf assignments" % (len(gates), size))

    # nets of the patch
    counter = [0]
    names = {}

    def net_of(mapped_net):
        while True:
            if mapped_net in port_net:
                return port_net[mapped_net]
            source = mapped_graph.driver.get(mapped_net)
            if source and source[0] is not None and source[0].master == "<assign>":
                mapped_net = source[0].pins["A"]
                continue
            break
        if mapped_net in CONSTANTS:
            raise InputError("the mapped cone drives a constant, which needs a tie pin")
        if mapped_net not in names:
            counter[0] += 1
            names[mapped_net] = "eco2_net_%d" % counter[0]
        return names[mapped_net]

    register_of = {}
    for output in cone["outputs"]:
        register_of.setdefault(net_of(output["port"]), []).append(output)

    # free spares: every input on the cluster's low net, no output in use
    free = {}
    for cell in base.cells.values():
        match = SPARE_NAME.match(cell.name)
        if not match or match.group(2) not in spare_masters:
            continue
        if cell.master != spare_masters[match.group(2)]:
            raise InputError("spare %s is a %s, not a %s" % (cell.name, cell.master, spare_masters[match.group(2)]))
        low = "spare_%s_low" % match.group(1)
        master = masters[cell.master]
        if any(cell.pins.get(pin) != low for pin in master.inputs):
            continue
        if any(cell.pins.get(pin) and base_graph.loads.get(cell.pins[pin]) for pin in master.outputs):
            continue
        if cell.name not in places:
            raise InputError("spare %s is not placed" % cell.name)
        free.setdefault(cell.master, []).append(cell.name)
    print("free spares: %s" % ", ".join("%s %d" % (kind_of[m], len(free.get(m, []))) for m in spare_masters.values()))

    def base_points(net):
        found = []
        source = base_graph.driver.get(net)
        if source and source[0] is not None:
            found.append(source[0].name)
        elif source:
            found.append("port:" + source[1])
        found += [cell.name for cell, _ in base_graph.loads.get(net, ())]
        return [places[name] for name in found if name in places]

    # levels of new logic
    level = {}
    for cell in order:
        if cell.master == "<assign>":
            level[cell.pins["Y"]] = level.get(cell.pins["A"], 0)
            continue
        depth = 1 + max((level.get(cell.pins[pin], 0) for pin in mapped_graph.inputs(cell)), default=0)
        for pin in mapped_graph.outputs(cell):
            level[cell.pins[pin]] = depth

    # each gate on the nearest free spare of its kind, by the pins it connects
    registers = [output["register"] for output in cone["outputs"]]
    anchor = [places[name] for name in registers]
    placed = {}

    def cost(cell, point):
        total = 0.0
        for pin in mapped_graph.inputs(cell):
            net = cell.pins[pin]
            target = net_of(net)
            if target.startswith("eco2_net_"):
                source = mapped_graph.driver.get(net)
                while source and source[0].master == "<assign>":
                    source = mapped_graph.driver.get(source[0].pins["A"])
                if source and source[0].name in placed:
                    total += distance(point, places[placed[source[0].name]])
            else:
                points = base_points(target)
                total += min((distance(point, p) for p in points), default=0.0)
        for pin in mapped_graph.outputs(cell):
            out = net_of(cell.pins[pin])
            users = [user for user, _ in mapped_graph.loads.get(cell.pins[pin], ()) if user.name in placed]
            if out in register_of:
                total += sum(distance(point, places[o["register"]]) for o in register_of[out])
            elif users:
                total += sum(distance(point, places[placed[user.name]]) for user in users)
            else:
                total += min(distance(point, a) for a in anchor)
        return total

    for sweep in range(2):
        for cell in (c for c in order if c.master != "<assign>"):
            pool = free.get(cell.master, []) + ([placed[cell.name]] if cell.name in placed else [])
            if not pool:
                raise InputError("no free spare %s is left for %s" % (kind_of[cell.master], cell.name))
            choice = min(pool, key=lambda name: (cost(cell, places[name]), name))
            if cell.name in placed:
                free[cell.master].append(placed[cell.name])
            free[cell.master].remove(choice)
            placed[cell.name] = choice

    # patch
    cells = []
    gains = {}
    loses = {}
    new_nets = set()
    for cell in (c for c in order if c.master != "<assign>"):
        spare = base.cells[placed[cell.name]]
        pins = {}
        for pin in mapped_graph.inputs(cell) + mapped_graph.outputs(cell):
            net = net_of(cell.pins[pin])
            pins[pin] = net
            if net.startswith("eco2_net_"):
                new_nets.add(net)
            else:
                gains.setdefault(net, []).append([spare.name, pin])
        for pin in masters[spare.master].inputs:
            loses.setdefault(spare.pins[pin], []).append([spare.name, pin])
        cells.append({"name": spare.name, "kind": kind_of[spare.master], "master": spare.master, "from": cell.name,
                      "pins": pins, "released": {pin: spare.pins[pin] for pin in masters[spare.master].inputs},
                      "location_um": list(places[spare.name]),
                      "level": level[cell.pins[mapped_graph.outputs(cell)[0]]]})
    rewires = []
    for net, outputs in register_of.items():
        for output in outputs:
            rewires.append({"instance": output["register"], "pin": "D", "old_net": output["old_d"], "net": net})
            loses.setdefault(output["old_d"], []).append([output["register"], "D"])
            if not net.startswith("eco2_net_"):
                gains.setdefault(net, []).append([output["register"], "D"])
    nets = []
    for net in sorted(new_nets | set(gains) | set(loses)):
        if net in new_nets:
            change = "new"
        elif net in gains and net in loses:
            change = "gains and loses"
        else:
            change = "gains" if net in gains else "loses"
        nets.append({"name": net, "change": change, "gains": gains.get(net, []), "loses": loses.get(net, [])})

    # base cells that drive nothing once the register has left its old D net
    unloaded = []
    for rewire in rewires:
        net = rewire["old_net"]
        remaining = len(base_graph.loads.get(net, ())) - len(loses.get(net, [])) + len(gains.get(net, []))
        source = base_graph.driver.get(net)
        if remaining == 0 and source and source[0] is not None:
            unloaded.append(source[0].name)

    used = {}
    for cell in cells:
        used[cell["kind"]] = used.get(cell["kind"], 0) + 1
    old_inputs = {rewire["old_net"] for rewire in rewires}
    from_old = 0
    for output in cone["outputs"]:
        if output["old_d"] in port_net.values():
            from_old = max(from_old, path_levels(mapped_graph, order, output["port"],
                                                 [p for p, n in port_net.items() if n == output["old_d"]]))
    depth = max((level.get(output["port"], 0) for output in cone["outputs"]), default=0)
    patch = {
        "format": "spare_patch 1",
        "base": options.base,
        "layout": options.layout,
        "cone": options.cone,
        "mapped": options.mapped,
        "names": "database names: brackets escaped with a backslash, bus bits as name[index]",
        "registers": registers,
        "cells": cells,
        "rewires": rewires,
        "nets": nets,
        "unloaded": sorted(unloaded),
        "spares_used": used,
        "levels": {"new_logic": depth, "from_old_d": from_old if old_inputs & set(port_net.values()) else None},
        "wire_um": round(sum(cost_final(cell, cells, base_points, places, registers) for cell in cells), 1),
    }
    with open(options.out, "w") as stream:
        json.dump(patch, stream, indent=1)
        stream.write("\n")
    print("spares used: %d (%s)" % (len(cells), ", ".join("%s %d" % item for item in sorted(used.items()))))
    for cell in cells:
        print("  %s %s for %s at (%.2f, %.2f) um, level %d: %s" % (
            cell["name"], cell["kind"], cell["from"], cell["location_um"][0], cell["location_um"][1], cell["level"],
            " ".join("%s=%s" % item for item in sorted(cell["pins"].items()))))
    for rewire in rewires:
        print("  %s/%s moves from %s to %s" % (rewire["instance"], rewire["pin"], rewire["old_net"], rewire["net"]))
    print("nets touched: %s" % ", ".join("%s %s" % (n["name"], n["change"]) for n in nets))
    print("levels of new logic before D: %d, from the old D net: %s" % (depth, patch["levels"]["from_old_d"]))
    print("unloaded base cells: %s" % (", ".join(unloaded) or "none"))
    print("wrote %s" % options.out)
    return 0


def path_levels(graph, order, output, sources):
    """Gates on the longest path from any of the source ports to the output."""
    depth = {port: 0 for port in sources}
    for cell in order:
        reached = [depth[cell.pins[pin]] for pin in graph.inputs(cell) if cell.pins[pin] in depth]
        if not reached:
            continue
        for pin in graph.outputs(cell):
            depth[cell.pins[pin]] = max(reached) + (0 if cell.master == "<assign>" else 1)
    return depth.get(output, 0)


def cost_final(cell, cells, base_points, places, registers):
    """Estimated wire of one placed spare: to the nearest pin of each base net and to each new net's other end."""
    point = tuple(cell["location_um"])
    total = 0.0
    for pin, net in cell["pins"].items():
        if net.startswith("eco2_net_"):
            others = [tuple(other["location_um"]) for other in cells if other is not cell and net in other["pins"].values()]
            total += sum(distance(point, other) for other in others) / 2
        else:
            total += min((distance(point, p) for p in base_points(net)), default=0.0)
    return total


# Patched netlist

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def rewrite_instance(text, name, changes):
    pattern = re.compile(r"^(\s*)(\S+)\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise InputError("the netlist holds %d instances named %s" % (len(matches), name))
    match = matches[0]
    end = text.find(";", match.end())
    body = text[match.end():end]
    close = body.rfind(")")
    if close < 0:
        raise InputError("cannot read the pins of %s" % name)
    pins = [(pin, net.strip()) for pin, net in PIN.findall(body[:close])]
    if PIN.sub("", body[:close]).replace(",", "").strip():
        raise InputError("cannot read the pins of %s" % name)
    result = dict(pins)
    for pin, net in changes.items():
        result[pin] = verilog_name(net).rstrip() if net else ""
    connections = ",\n    ".join(".%s(%s%s)" % (pin, net, " " if net.startswith("\\") else "") for pin, net in result.items())
    statement = "%s%s %s (%s);" % (match.group(1), match.group(2), verilog_name(name), connections)
    return text[:match.start()] + statement + text[end + 1:]


def command_apply(options):
    with open(options.patch) as stream:
        patch = json.load(stream)
    if patch.get("format") != "spare_patch 1":
        raise InputError("%s: unknown format %s" % (options.patch, patch.get("format")))
    with open(options.base) as stream:
        text = stream.read()
    for cell in patch["cells"]:
        text = rewrite_instance(text, cell["name"], cell["pins"])
    for rewire in patch["rewires"]:
        text = rewrite_instance(text, rewire["instance"], {rewire["pin"]: rewire["net"]})
    new = [net["name"] for net in patch["nets"] if net["change"] == "new"]
    wires = re.search(r"^\s*wire\b", text, re.M)
    if not wires:
        raise InputError("%s declares no wire" % options.base)
    text = text[:wires.start()] + "".join(" wire %s;\n" % verilog_name(net).rstrip() for net in new) + text[wires.start():]
    with open(options.out, "w") as stream:
        stream.write(text)
    print("wrote %s: %d spares connected, %d pins moved, %d new nets" % (
        options.out, len(patch["cells"]), len(patch["rewires"]), len(new)))

    # the patched netlist read back, each changed register against its new next state
    if options.cone:
        cone = read_cone(options.cone)
        netlist = Netlist(options.out)
        masters = load_masters(liberty_files(options.liberty_dir, options.corner), netlist.masters_in_use())
        graph = Graph(netlist, masters)
        tables = Tables(cone["leaves"])
        memo = {leaf[4:]: tables.variable[leaf] for leaf in cone["leaves"] if leaf.startswith("net:")}
        for output in cone["outputs"]:
            cell = netlist.cells[output["register"]]
            if cone_table(graph, tables, cell.pins["D"], memo) != int(output["table"], 16):
                print("patched netlist: FAIL, the next state of %s differs" % output["register"])
                return EXIT_MISMATCH
        print("patched netlist: next states equal on all %d leaf assignments" % tables.size)
    return 0


def command_wrong(options):
    """A patch with one input of one spare moved to another base net of the cone, so that it is wrong."""
    with open(options.patch) as stream:
        patch = json.load(stream)
    cone = read_cone(options.cone)
    kinds, _ = spare_kinds(options.spares)
    masters = load_masters(liberty_files(options.liberty_dir, options.corner), set(logic_kinds(kinds).values()))
    mask = (1 << (1 << len(cone["leaves"]))) - 1
    inputs = {item["net"]: int(item["table"], 16) for item in cone["inputs"]}
    wanted = {output["register"]: int(output["table"], 16) for output in cone["outputs"]}
    for cell in patch["cells"]:
        for pin in masters[cell["master"]].inputs:
            for net in sorted(inputs):
                if net == cell["pins"][pin]:
                    continue
                trial = json.loads(json.dumps(patch))
                target = next(c for c in trial["cells"] if c["name"] == cell["name"])
                target["pins"][pin] = net
                known = patch_tables(trial["cells"], inputs, masters, mask)
                if any(known.get(r["net"], inputs.get(r["net"])) != wanted[r["instance"]] for r in trial["rewires"]):
                    trial["wrong"] = "%s/%s moved from %s to %s" % (cell["name"], pin, cell["pins"][pin], net)
                    for entry in trial["nets"]:
                        if entry["name"] == net and entry["change"] == "loses":
                            entry["change"] = "gains and loses"
                    with open(options.out, "w") as stream:
                        json.dump(trial, stream, indent=1)
                        stream.write("\n")
                    print("wrong patch: %s, written to %s" % (trial["wrong"], options.out))
                    return 0
    raise InputError("no single moved input makes the patch wrong")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell patch for a metal-only ECO of the slice.")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--liberty-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM") if flow_home else None)
    parser.add_argument("--corner", default="TT", help="corner whose Liberty files are read (functions only)")
    parser.add_argument("--spares", default="flow/common/spares.tcl", help="Tcl file that names the spare kinds")
    commands = parser.add_subparsers(dest="command", required=True)

    cone = commands.add_parser("cone", help="the changed registers' next states as a table over base nets")
    cone.add_argument("--base", required=True, help="routed netlist with the spare cells")
    cone.add_argument("--def", dest="layout", required=True, help="its DEF")
    cone.add_argument("--eco", required=True, help="synthesized netlist of the new revision")
    cone.add_argument("--registers", required=True, help="file with one changed register a line")
    cone.add_argument("--witness", required=True, help="file of register, leaf and value under which each change shows")
    cone.add_argument("--out", required=True, help="folder for cone.sv, cone.json and masters.txt")
    cone.add_argument("--patterns", type=int, default=8192, help="random signature patterns")
    cone.add_argument("--witness-patterns", type=int, default=1024, help="patterns for each witness")
    cone.add_argument("--seed", type=int, default=1)
    cone.add_argument("--min-weight", type=int, default=8,
                      help="a signature with fewer ones or zeros than this never serves as a cut point")
    cone.add_argument("--scan-enable", default="scan_en")
    cone.add_argument("--arrivals", help="latest arrival of each base net and required time of each register, in ps")
    cone.add_argument("--late-room", type=float, default=100.0,
                      help="a net with less room than this before the register's required time is avoided")
    cone.add_argument("--far-um", type=float, default=25.0,
                      help="a net with no pin this close to the register is avoided where others serve")
    cone.add_argument("--cut-width", type=int, default=12,
                      help="a net whose cone reads this many leaves or fewer is never a cut point")

    assign = commands.add_parser("assign", help="the mapped cone on free spares, as a patch")
    assign.add_argument("--base", required=True)
    assign.add_argument("--def", dest="layout", required=True)
    assign.add_argument("--cone", required=True, help="cone.json of the cone step")
    assign.add_argument("--mapped", required=True, help="the cone mapped onto spare kinds")
    assign.add_argument("--out", required=True, help="patch JSON")

    apply = commands.add_parser("apply", help="the patch applied to the routed netlist text")
    apply.add_argument("--base", required=True)
    apply.add_argument("--patch", required=True)
    apply.add_argument("--cone", help="cone.json, to check the patched next states on every leaf assignment")
    apply.add_argument("--out", required=True)

    wrong = commands.add_parser("wrong", help="a patch made wrong by one moved input, for the proof's bad case")
    wrong.add_argument("--patch", required=True)
    wrong.add_argument("--cone", required=True)
    wrong.add_argument("--out", required=True)

    options = parser.parse_args()
    if not options.liberty_dir or not os.path.isdir(options.liberty_dir):
        print("spare_patch: error: no Liberty folder; set FLOW_HOME or --liberty-dir", file=sys.stderr)
        return EXIT_INPUT
    try:
        return {"cone": command_cone, "assign": command_assign, "apply": command_apply, "wrong": command_wrong}[
            options.command](options)
    except (InputError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print("spare_patch: error: %s" % error, file=sys.stderr)
        return EXIT_INPUT


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py
# Functional patch of a routed netlist from synthesis
# ------------------------------------------------------------------

"""Compute the gates, flops and rewiring that turn a routed netlist into
the function of a newly synthesized one.

Both netlists are flat. Random words are given to every input port and
to the outputs of flops, clock gates and macros, matched by name, and
each net's signature is its value under the kit's Liberty functions.
The scan enable is held at 0. A load (a flop, clock gate or macro input,
or an output port) whose net differs between the two netlists must move
to a net of the new function: an existing net of the routed netlist
where one has the same signature, else the output of a gate copied from
the new netlist.

The loads are first mended inside the routed logic where that is
cheaper: a gate input, or every free input that reads one net, moves to
a net of the new function, or to its complement behind an inverter, when
that brings the changed loads closer to their new values. The move that
mends most bits for each gate that it copies is taken in turn. Loads
left over take the new function directly. The fan-in of protected loads
keeps its pins.

With a spare pool, every copied gate takes the free spare of its master
nearest to the mean of all pins on its nets, a gate with many loads
takes the stronger master or, lacking one, drives them through a spare
buffer, and the routed gates that lose their loads
stay in place. Without one, the copies are new cells and the dead gates
are removed.

usage: eco_patch.py --liberty LIB... --routed A.v --def A.def
                    --synth B.v --tcl PATCH.tcl --report PATCH.json
"""

import argparse
import collections
import fnmatch
import heapq
import json
import os
import random
import re
import sys
from collections import ChainMap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_diff import Netlist, open_text  # noqa: E402

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


class Library:
    """Pin directions, clock pins and output functions of each cell."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.clocks = collections.defaultdict(set)
        self.functions = {}
        self.state = set()
        cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
        pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
        direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
        function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
        clock_pattern = re.compile(r"^\s*clock\s*:\s*true")
        state_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|memory)\s*\(|clock_gating_integrated_cell")
        for path in paths:
            cell = None
            pin = None
            with open_text(path) as stream:
                for line in stream:
                    match = cell_pattern.match(line)
                    if match:
                        cell = match.group(1)
                        self.outputs.setdefault(cell, set())
                        self.inputs.setdefault(cell, set())
                        pin = None
                        continue
                    if cell is None:
                        continue
                    match = pin_pattern.match(line)
                    if match:
                        pin = match.group(2)
                        continue
                    if pin is not None:
                        match = direction_pattern.match(line)
                        if match:
                            if match.group(1) == "output":
                                self.outputs[cell].add(pin)
                            elif match.group(1) == "input":
                                self.inputs[cell].add(pin)
                            continue
                        match = function_pattern.match(line)
                        if match and pin in self.outputs[cell]:
                            self.functions[(cell, pin)] = match.group(1)
                            continue
                        if clock_pattern.match(line):
                            self.clocks[cell].add(pin)
                            continue
                    if state_pattern.search(line):
                        self.state.add(cell)

    def is_gate(self, cell):
        outputs = self.outputs.get(cell, set())
        return (cell not in self.state and outputs
                and all((cell, pin) in self.functions for pin in outputs))


FUNCTION_TOKEN = re.compile(r"\s*(\w+|[!*+^()&|])")


def compile_function(text):
    """A Python function of a pin dictionary for a Liberty expression,
    with ! above ^ above * and & above + and |."""
    words = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            return f"(mask ^ {factor()})"
        if word == "(":
            inner = disjunction()
            if take() != ")":
                sys.exit(f"unbalanced function '{text}'")
            return f"({inner})"
        if word == "0":
            return "0"
        if word == "1":
            return "mask"
        if re.fullmatch(r"[A-Za-z_]\w*", word):
            return f"pins[{word!r}]"
        sys.exit(f"function '{text}' is not read")

    def exclusive():
        parts = [factor()]
        while peek() == "^":
            take()
            parts.append(factor())
        return " ^ ".join(parts) if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def conjunction():
        parts = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def disjunction():
        parts = [conjunction()]
        while peek() in ("+", "|"):
            take()
            parts.append(conjunction())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    source = disjunction()
    if position != len(words):
        sys.exit(f"function '{text}' is not read to its end")
    return eval(f"lambda pins, mask: {source}", {})


# ------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------


class Design:
    """Drivers, loads and signatures of one flat netlist."""

    def __init__(self, path, top, library, netlist=None):
        self.netlist = netlist or Netlist(path, top)
        self.library = library
        unknown = sorted({cell for cell, _, _ in self.netlist.instances if cell not in library.outputs})
        if unknown:
            sys.exit(f"{path}: cells missing from the Liberty files: " + " ".join(unknown))
        self.by_name = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for cell, instance, pins in self.netlist.instances:
            self.by_name[instance] = cell
            connections = {}
            for pin, nets in pins.items():
                bits = [self.resolve(net) for net in nets]
                connections[pin] = bits
                for bit, net in enumerate(bits):
                    if pin in library.outputs[cell]:
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.loads[net].append((instance, pin, bit))
            self.pins[instance] = connections
        self.ports = dict(self.netlist.expand_ports())
        self.output_ports = {self.resolve(net): net for net, kind in self.ports.items() if kind == "output"}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cell(self, instance):
        return self.by_name[instance]

    def is_gate(self, instance):
        return self.library.is_gate(self.cell(instance))

    def holders(self):
        return [name for name in self.by_name if not self.is_gate(name)]

    def gates(self):
        return [name for name in self.by_name if self.is_gate(name)]

    def simulate(self, boundary, width, held):
        """Signature of every net from the boundary words."""
        mask = (1 << width) - 1
        value = {}
        for net, kind in self.ports.items():
            if kind == "input":
                value[net] = boundary(("in", net)) if net not in held else held[net]
        for instance in self.holders():
            for pin in self.library.outputs[self.cell(instance)]:
                for bit, net in enumerate(self.pins[instance].get(pin, [])):
                    value[net] = boundary(("state", instance, pin, bit))
        compiled = {}
        order = self.gate_order()
        for instance in order:
            cell = self.cell(instance)
            arguments = {}
            for pin, nets in self.pins[instance].items():
                if pin in self.library.outputs[cell] or not nets:
                    continue
                arguments[pin] = self.net_value(nets[0], value, mask)
            for pin in self.library.outputs[cell]:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.library.functions[key])
                for net in self.pins[instance].get(pin, []):
                    value[net] = compiled[key](arguments, mask) & mask
        return value

    def net_value(self, net, value, mask):
        if net.startswith("const:"):
            return mask if net.endswith("1") else 0
        if net not in value:
            # an undriven net reads 0, as the sign-off proof takes it
            value[net] = 0
        return value[net]

    def gate_order(self):
        order = []
        done = set()
        for start in self.gates():
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                if instance in done:
                    continue
                if expanded:
                    done.add(instance)
                    order.append(instance)
                    continue
                stack.append((instance, True))
                cell = self.cell(instance)
                for pin, nets in self.pins[instance].items():
                    if pin in self.library.outputs[cell]:
                        continue
                    for net in nets:
                        source = self.driver.get(net)
                        if source and source[0] not in done and self.is_gate(source[0]):
                            stack.append((source[0], False))
        return order


# ------------------------------------------------------------------
# Placement from the DEF
# ------------------------------------------------------------------


def read_placement(path):
    """Lower left corner of every component and pin, in DEF units."""
    places = {}
    units = 1000
    section = None
    text = ""
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                units = int(line.split()[3])
            if word in ("COMPONENTS", "PINS"):
                section = word
                text = ""
                continue
            if word == "END" and section and line.split()[1] == section:
                for statement in text.split(";"):
                    match = re.search(r"^\s*-\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                    if match and ("PLACED" in statement or "FIXED" in statement):
                        name = match.group(1).replace("\\", "")
                        places[(section, name)] = (int(match.group(2)) / units, int(match.group(3)) / units)
                section = None
                continue
            if section:
                text += line
    return places


# ------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------


class Patched:
    """A netlist in the shape that Netlist gives, for a second simulation."""

    def __init__(self, instances, ports, widths, aliases):
        self.instances = instances
        self.ports = ports
        self.widths = widths
        self.aliases = aliases

    expand_ports = Netlist.expand_ports


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def number(value):
    return "{}" if value is None else f"{value:.3f}"


def main(protected=()):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--top", default="tdq_slice")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--scan-flop", default=r"DFFHQN(x\d)(_ASAP7_75t_\w+)=SDFH\1\2")
    parser.add_argument("--prefix", default="eco_b_")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--protect", nargs="*", default=[],
                        help="CELL:PIN patterns of loads whose fan-in keeps its pins")
    parser.add_argument("--spares", default="spare_",
                        help="name prefix of the spare pool in the DEF; empty adds new cells instead")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--stronger", nargs="*", default=[],
                        help="WEAK:STRONG masters; a gate with --fanout loads or more takes the strong one")
    parser.add_argument("--fanout", type=int, default=4)
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L",
                        help="buffer put after a gate with --buffer-fanout loads or more that has no stronger master")
    parser.add_argument("--buffer-fanout", type=int, default=6)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    routed = Design(arguments.routed, arguments.top, library)
    synth = Design(arguments.synth, arguments.top, library)
    width = arguments.width

    # Registers pair by name. Synthesis tags a register's name with its
    # kind, which may differ between the two builds.
    tagged = {name.split("$")[0]: name for name in routed.holders()}
    for name in list(synth.holders()):
        if name not in routed.by_name and name.split("$")[0] in tagged:
            new = tagged[name.split("$")[0]]
            synth.by_name[new] = synth.by_name.pop(name)
            synth.pins[new] = synth.pins.pop(name)
            for net, source in list(synth.driver.items()):
                if source[0] == name:
                    synth.driver[net] = (new,) + source[1:]
    mask = (1 << width) - 1
    held = {arguments.scan_enable: 0}

    # ------------------------------------------------------------------
    # Signatures
    # ------------------------------------------------------------------

    def boundary_words(seed):
        source = random.Random(seed)
        words = {}

        def boundary(key):
            if key not in words:
                words[key] = source.getrandbits(width)
            return words[key]
        return boundary

    boundary = boundary_words(arguments.seed)
    value_routed = routed.simulate(boundary, width, held)
    value_synth = synth.simulate(boundary, width, held)

    def routed_value(net):
        return routed.net_value(net, value_routed, mask)

    def synth_value(net):
        return synth.net_value(net, value_synth, mask)

    # Nets that are constant only because the scan enable is held are no
    # candidates. A constant comes from a tie cell.
    by_signature = collections.defaultdict(list)
    for net, word in value_routed.items():
        if word in (0, mask):
            source = routed.driver.get(net)
            if source is None or not routed.cell(source[0]).startswith("TIE"):
                continue
        by_signature[word].append(net)

    holders_routed = set(routed.holders())
    holders_synth = set(synth.holders())
    new_holders = sorted(holders_synth - holders_routed)
    lost_state = sorted(name for name in holders_routed - holders_synth
                        if library.outputs[routed.cell(name)] and not (arguments.spares and name.startswith(arguments.spares)))
    if lost_state:
        sys.exit("state cells of the routed netlist that synthesis lacks: " + " ".join(lost_state[:10]))

    # ------------------------------------------------------------------
    # Loads whose function changed
    # ------------------------------------------------------------------

    scan_ports = {net for net in routed.ports
                  if any(net == port or net.startswith(port + "[") for port in arguments.scan_ports)}

    sinks = []
    for instance in sorted(holders_synth & holders_routed):
        cell = synth.cell(instance)
        for pin, nets in synth.pins[instance].items():
            if pin in library.outputs[cell] or pin in library.clocks[cell]:
                continue
            for bit, net in enumerate(nets):
                routed_nets = routed.pins[instance].get(pin, [])
                if bit >= len(routed_nets):
                    sys.exit(f"{instance}/{pin} is narrower in the routed netlist")
                sinks.append(((instance, pin, bit), net, routed_nets[bit]))
    for net, kind in synth.ports.items():
        if kind == "output" and net not in scan_ports:
            sinks.append((("port", net, 0), synth.resolve(net), routed.resolve(net)))

    target = {}
    reads = {}
    changed = []
    for point, net_synth, net_routed in sinks:
        target[point] = synth_value(net_synth)
        reads[point] = net_routed
        if routed_value(net_routed) != target[point]:
            changed.append(point)
    changed_before = len(changed)

    # ------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------

    places = read_placement(arguments.def_file)

    def place_of_instance(name):
        return places.get(("COMPONENTS", name))

    def place_of_point(point):
        if point[0] == "port":
            return places.get(("PINS", point[1]))
        return place_of_instance(point[0])

    def place_of_net(net):
        if net in routed.driver:
            return place_of_instance(routed.driver[net][0])
        return places.get(("PINS", net))

    def distance(one, other):
        if one is None or other is None:
            return 0.0
        return abs(one[0] - other[0]) + abs(one[1] - other[1])

    # ------------------------------------------------------------------
    # New functions and their cost
    # ------------------------------------------------------------------

    # A net of the synthesized netlist is a new function when no routed
    # net has its signature. Its cost is the number of gates that must be
    # copied to make it.
    new_functions = {}
    for net, word in value_synth.items():
        if word not in by_signature and net in synth.driver and synth.is_gate(synth.driver[net][0]):
            new_functions.setdefault(word, net)

    # The complement of a new function costs an inverter more. It is
    # offered too, since a pin of the routed netlist may read the other
    # polarity of the signal that changed.
    inverter = arguments.inverter
    for word, net in list(new_functions.items()):
        flipped = word ^ mask
        if flipped in new_functions or flipped in by_signature:
            continue
        name = "eco_inverted_" + net.strip("_").replace("$", "_").replace(".", "_").replace("[", "_").replace("]", "")
        synth.by_name[name] = inverter
        synth.pins[name] = {"A": [net], "Y": [name + "_y"]}
        synth.driver[name + "_y"] = (name, "Y", 0)
        synth.loads[net].append((name, "A", 0))
        value_synth[name + "_y"] = flipped
        new_functions[flipped] = name + "_y"

    def cone(net, built):
        """Gates to copy for a new function, beyond those in built."""
        gates = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if synth_value(current) in by_signature:
                continue
            source = synth.driver.get(current)
            if source is None or not synth.is_gate(source[0]):
                continue
            instance = source[0]
            if instance in seen or instance in built:
                continue
            seen.add(instance)
            gates.append(instance)
            cell = synth.cell(instance)
            for pin, nets in synth.pins[instance].items():
                if pin not in library.outputs[cell]:
                    stack.extend(nets)
        return gates

    # ------------------------------------------------------------------
    # Mending inside the routed logic
    # ------------------------------------------------------------------

    gate_list = routed.gate_order()
    rank = {instance: index for index, instance in enumerate(gate_list)}
    readers = collections.defaultdict(list)
    for instance in gate_list:
        cell = routed.cell(instance)
        for pin, nets in routed.pins[instance].items():
            if pin not in library.outputs[cell]:
                for net in nets:
                    readers[net].append(instance)
    sink_of_net = collections.defaultdict(list)
    for point, net in reads.items():
        sink_of_net[net].append(point)
    compiled = {}

    def evaluate(instance, values, overrides):
        cell = routed.cell(instance)
        arguments_ = {}
        for pin, nets in routed.pins[instance].items():
            if pin in library.outputs[cell] or not nets:
                continue
            key = (instance, pin)
            arguments_[pin] = overrides[key] if key in overrides else routed.net_value(nets[0], values, mask)
        result = {}
        for pin in library.outputs[cell]:
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(library.functions[key])
            for net in routed.pins[instance].get(pin, []):
                result[net] = compiled[key](arguments_, mask) & mask
        return result

    current = dict(value_routed)
    overrides = {}
    sink_overrides = {}

    def sink_value(point):
        return sink_overrides[point] if point in sink_overrides else routed.net_value(reads[point], current, mask)

    def what_if(instance, pin, word):
        """Changed nets and the change in wrong bits at the loads."""
        return what_if_many([(instance, pin)], word)

    def what_if_many(pins, word):
        trial = dict(overrides)
        for instance, pin in pins:
            trial[(instance, pin)] = word
        new_values = {}
        heap = sorted({(rank[instance], instance) for instance, _ in pins})
        queued = {instance for instance, _ in pins}
        while heap:
            _, gate = heapq.heappop(heap)
            values = ChainMap(new_values, current)
            for net, result in evaluate(gate, values, trial).items():
                if result != values.get(net, 0):
                    new_values[net] = result
                    for reader in readers.get(net, []):
                        if reader not in queued:
                            queued.add(reader)
                            heapq.heappush(heap, (rank[reader], reader))
        gain = 0
        for net, result in new_values.items():
            for point in sink_of_net.get(net, []):
                if point in sink_overrides:
                    continue
                gain += (target[point] ^ sink_value(point)).bit_count() - (target[point] ^ result).bit_count()
        return gain, new_values

    # Gates in the routed fan-in of a protected load keep their pins. A
    # load is protected after a second simulation has found it wrong.
    guarded = [point for point in reads if point[0] != "port" and any(
        fnmatch.fnmatchcase(routed.cell(point[0]), rule.split(":")[0]) and point[1] == rule.split(":")[1]
        for rule in arguments.protect)]
    if arguments.protect and not guarded:
        sys.exit("no load matches --protect " + " ".join(arguments.protect))
    kept = set()
    stack = [reads[point] for point in list(protected) + guarded if point in reads]
    while stack:
        net = stack.pop()
        source = routed.driver.get(net)
        if source is None or not routed.is_gate(source[0]) or source[0] in kept:
            continue
        kept.add(source[0])
        cell = routed.cell(source[0])
        for pin, nets in routed.pins[source[0]].items():
            if pin not in library.outputs[cell] and nets:
                stack.append(nets[0])

    # Candidate pins lie in the routed fan-in of the changed loads.
    candidates = []
    seen = set()
    stack = [reads[point] for point in changed]
    while stack:
        net = stack.pop()
        source = routed.driver.get(net)
        if source is None or not routed.is_gate(source[0]) or source[0] in seen:
            continue
        instance = source[0]
        seen.add(instance)
        cell = routed.cell(instance)
        for pin, nets in routed.pins[instance].items():
            if pin in library.outputs[cell] or not nets:
                continue
            if instance not in kept:
                candidates.append((instance, pin))
            stack.append(nets[0])

    built = set()
    substitutions = []


    while True:
        wrong = 0
        difference = 0
        for point in changed:
            bits = target[point] ^ sink_value(point)
            wrong |= bits
            difference += bits.bit_count()
        if difference == 0:
            break
        outside = {}
        for word, net in new_functions.items():
            outside.setdefault(word & ~wrong & mask, []).append(net)
        # A move takes one pin, or every free pin that reads one net, to a
        # net of the new function. The move that mends most bits for each
        # gate that it copies wins.
        groups = collections.defaultdict(list)
        for instance, pin in candidates:
            if (instance, pin) not in overrides:
                groups[routed.pins[instance][pin][0]].append((instance, pin))
        moves_tried = [[entry] for entry in candidates if entry not in overrides]
        moves_tried += [entries for entries in groups.values() if len(entries) > 1]
        best = None
        for entries in moves_tried:
            instance, pin = entries[0]
            word = routed.net_value(routed.pins[instance][pin][0], current, mask)
            for net in outside.get(word & ~wrong & mask, []):
                if synth_value(net) == word:
                    continue
                gain, new_values = what_if_many(entries, synth_value(net))
                if gain <= 0:
                    continue
                cost = len(cone(net, built))
                score = (gain / (cost + 1), gain, -len(entries))
                if best is None or score > best[0]:
                    best = (score, entries, net, new_values, cost)
        if best is None:
            break
        _, entries, net, new_values, cost = best
        for instance, pin in entries:
            overrides[(instance, pin)] = synth_value(net)
            substitutions.append((instance, pin, net))
        current.update(new_values)
        built.update(cone(net, built))
        print(f"eco patch: {' '.join(f'{i}/{p}' for i, p in entries[:4])}{' ..' if len(entries) > 4 else ''} "
              f"({len(entries)} pins) take {net}, {cost} gates, {difference} wrong bits before", file=sys.stderr)

    # Loads still wrong take the new function directly.
    for point in changed:
        if sink_value(point) != target[point]:
            net_synth = next(n for p, n, _ in sinks if p == point)
            sink_overrides[point] = target[point]
            substitutions.append((point[0], point, net_synth))
            built.update(cone(net_synth, built))

    # ------------------------------------------------------------------
    # Copied gates
    # ------------------------------------------------------------------

    # Routed nets downstream of a moved pin carry a new value, so copied
    # gates read only nets that the patch leaves as they were.
    affected = {net for net, word in current.items() if word != value_routed.get(net)}

    def unaffected(net):
        return net not in affected

    served = collections.defaultdict(list)
    for instance, pin, net in substitutions:
        if isinstance(pin, tuple):
            where = place_of_point(pin)
        else:
            where = place_of_instance(instance)
        for gate in cone(net, set()):
            served[gate].append(where)

    def mean(points):
        points = [p for p in points if p is not None]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def new_net(instance):
        return arguments.prefix + "net" + instance.strip("_").replace("$", "_")

    def new_name(instance):
        return arguments.prefix + instance.strip("_")

    extra = []

    def choose(net, where):
        """The routed net for a net of the synthesized one, nearest first."""
        word = synth_value(net)
        usable = [c for c in by_signature.get(word, [])
                  if unaffected(c) and (c in routed.driver or routed.ports.get(c) == "input")]
        if usable:
            return min(usable, key=lambda c: (distance(place_of_net(c), where), c))
        source = synth.driver.get(net)
        if source and source[0] in new_holders:
            return new_net(source[0])
        if source is None or not synth.is_gate(source[0]):
            sys.exit(f"net {net} of the new function has no source")
        if source[0] not in built:
            built.add(source[0])
            extra.append(source[0])
            served[source[0]].append(where)
        return new_net(source[0])

    cells = []
    readers_of = collections.defaultdict(list)
    pending = [g for g in synth.gate_order() if g in built]

    def copy_pending(index):
        while index < len(pending):
            instance = pending[index]
            index += 1
            copy_gate(instance)
        return index

    def copy_gate(instance):
        cell = synth.cell(instance)
        where = mean(served[instance])
        connections = []
        for pin, nets in sorted(synth.pins[instance].items()):
            if not nets:
                continue
            if pin in library.outputs[cell]:
                connections.append((pin, new_net(instance)))
            else:
                before = len(extra)
                net = choose(nets[0], where)
                pending.extend(extra[before:])
                connections.append((pin, net))
                readers_of[net].append(where)
        cells.append({"name": new_name(instance), "source": instance, "master": cell,
                      "place": where, "pins": connections})

    copied_count = copy_pending(0)

    moves = []
    for instance, pin, net in substitutions:
        if isinstance(pin, tuple):
            point = pin
            where = place_of_point(point)
            routed_net = reads[point]
            label = point[1]
            if point[0] != "port":
                count = len(routed.pins[point[0]][point[1]])
                if count > 1:
                    label = f"{point[1]}[{count - 1 - point[2]}]"
            moves.append({"instance": point[0], "pin": label, "from": routed_net, "to": choose(net, where)})
        else:
            where = place_of_instance(instance)
            moves.append({"instance": instance, "pin": pin, "from": routed.pins[instance][pin][0],
                          "to": choose(net, where)})
        readers_of[moves[-1]["to"]].append(where)

    # A new flop is the scan twin of its synthesized cell, placed at the
    # mean of its readers.
    flops = []
    scan_rule, scan_twin = arguments.scan_flop.split("=")
    for instance in new_holders:
        cell = synth.cell(instance)
        twin = re.sub(scan_rule, scan_twin, cell) if re.fullmatch(scan_rule, cell) else cell
        where = mean(readers_of[new_net(instance)])
        connections = []
        for pin, nets in sorted(synth.pins[instance].items()):
            if not nets or pin in library.clocks[cell]:
                continue
            if pin in library.outputs[cell]:
                connections.append((pin, new_net(instance)))
            else:
                connections.append((pin, choose(nets[0], where)))
        flops.append({"name": instance, "master": twin, "place": where, "pins": connections})
    pending.extend(instance for instance in extra if instance not in pending)
    copy_pending(copied_count)

    # A gate with many loads and no stronger master drives them through
    # a buffer.
    if arguments.buffer:
        strong = {rule.split(":")[0] for rule in arguments.stronger}
        for entry in list(cells):
            if entry["master"] in strong:
                continue
            output = next((net for pin, net in entry["pins"] if pin in library.outputs[entry["master"]]), None)
            readers = [move for move in moves if move["to"] == output]
            new_readers = [other for other in cells + flops if other is not entry and
                           any(net == output for pin, net in other["pins"] if pin not in library.outputs[other["master"]])]
            if output is None or len(readers) + len(new_readers) < arguments.buffer_fanout:
                continue
            buffered = output + "_buffered"
            for move in readers:
                move["to"] = buffered
            for other in new_readers:
                other["pins"] = [(pin, buffered if net == output and pin not in library.outputs[other["master"]] else net)
                                 for pin, net in other["pins"]]
            cells.append({"name": entry["name"] + "_buffer", "source": entry["source"], "master": arguments.buffer,
                          "place": entry["place"], "pins": [("A", output), ("Y", buffered)]})

    # Each new cell then moves to the mean of all pins on its nets, in a
    # few rounds, so that chains of new gates spread between their ends.
    entries = cells + flops
    output_of = {}
    for entry in entries:
        for pin, net in entry["pins"]:
            if pin in library.outputs[entry["master"]]:
                output_of[net] = entry
    readers_new = collections.defaultdict(list)
    for entry in entries:
        for pin, net in entry["pins"]:
            if pin not in library.outputs[entry["master"]]:
                readers_new[net].append(entry)
    fixed_readers = collections.defaultdict(list)
    moved_away = set()
    for move in moves:
        point = ("port", move["pin"], 0) if move["instance"] == "port" else (move["instance"], move["pin"], 0)
        fixed_readers[move["to"]].append(place_of_point(point))
        moved_away.add((move["instance"], move["pin"]))

    # A gate that drives many pins takes the stronger master of its kind.
    stronger = dict(rule.split(":") for rule in arguments.stronger)
    for entry in entries:
        for pin, net in entry["pins"]:
            if pin in library.outputs[entry["master"]] and entry["master"] in stronger:
                if len(fixed_readers[net]) + len(readers_new[net]) >= arguments.fanout:
                    entry["master"] = stronger[entry["master"]]

    def net_points(net, entry):
        points = list(fixed_readers[net])
        points.extend(other["place"] for other in readers_new[net] if other is not entry)
        if net in output_of:
            if output_of[net] is not entry:
                points.append(output_of[net]["place"])
            return points
        points.append(place_of_net(net))
        for load in routed.loads.get(net, []):
            if (load[0], pin_label(routed, load)) not in moved_away:
                points.append(place_of_instance(load[0]))
        return points

    def settle(rounds):
        for _ in range(rounds):
            for entry in entries:
                points = []
                for pin, net in entry["pins"]:
                    points.extend(net_points(net, entry))
                entry["target"] = mean(points) or entry.get("target") or entry["place"]
                if "spare" not in entry:
                    entry["place"] = entry["target"]

    settle(20)

    # Spares: each new cell takes the free spare of its master nearest to
    # the mean of the pins on its nets. The choice is made again from the
    # places of the spares taken, until it holds.
    spares = collections.defaultdict(list)
    if arguments.spares:
        for name, cell in routed.by_name.items():
            if name.startswith(arguments.spares) and not name.startswith(arguments.spares + "tie"):
                spares[cell].append((name, place_of_instance(name)))
        for round_number in range(8):
            taken = set()
            before = [entry.get("spare") for entry in entries]
            for entry in sorted(entries, key=lambda e: len(spares[e["master"]])):
                free = [spare for spare in spares[entry["master"]] if spare[0] not in taken]
                if not free:
                    sys.exit(f"the spare pool has no free {entry['master']} for {entry['name']}")
                name, place = min(free, key=lambda spare: (distance(spare[1], entry["target"]), spare[0]))
                taken.add(name)
                entry["spare"] = name
                entry["place"] = place
            settle(1)
            if before == [entry.get("spare") for entry in entries]:
                break
        for entry in entries:
            entry["distance"] = distance(entry["place"], entry["target"])

    # ------------------------------------------------------------------
    # Dead gates of the routed netlist
    # ------------------------------------------------------------------

    loads = {net: set(entries) for net, entries in routed.loads.items()}
    for move in moves:
        if move["instance"] != "port" and move["from"] in loads:
            loads[move["from"]] = {entry for entry in loads[move["from"]]
                                   if not (entry[0] == move["instance"] and
                                           (entry[1] == move["pin"] or move["pin"].startswith(entry[1] + "[")) and
                                           pin_label(routed, entry) == move["pin"])}
    kept_alive = collections.Counter()
    for entry in cells + flops:
        for pin, net in entry["pins"]:
            kept_alive[net] += 1
    for move in moves:
        kept_alive[move["to"]] += 1
    moved_ports = {move["pin"] for move in moves if move["instance"] == "port"}

    removed = []
    removed_set = set()
    queue = collections.deque(routed.gates())
    while queue:
        instance = queue.popleft()
        if instance in removed_set:
            continue
        cell = routed.cell(instance)
        outputs = [net for pin in library.outputs[cell] for net in routed.pins[instance].get(pin, [])]
        if not outputs:
            continue
        live = False
        for net in outputs:
            port = routed.output_ports.get(net)
            if (port and port not in moved_ports) or kept_alive[net] or loads.get(net):
                live = True
                break
        if live:
            continue
        removed.append(instance)
        removed_set.add(instance)
        for pin, nets in routed.pins[instance].items():
            if pin in library.outputs[cell]:
                continue
            for bit, net in enumerate(nets):
                if net in loads:
                    loads[net].discard((instance, pin, bit))
                    if not loads[net] and net in routed.driver and routed.is_gate(routed.driver[net][0]):
                        queue.append(routed.driver[net][0])

    # A spare flop keeps its output net, which its scan chain reads, so
    # the patch reads that net in place of a new one.
    for entry in flops:
        if "spare" not in entry:
            continue
        output = next(pin for pin in library.outputs[routed.cell(entry["spare"])])
        own = routed.pins[entry["spare"]][output][0]
        old = new_net(entry["name"])
        for other in entries:
            other["pins"] = [(pin, own if net == old else net) for pin, net in other["pins"]]
        for move in moves:
            if move["to"] == old:
                move["to"] = own

    # With a spare pool, the gates that the patch leaves without loads
    # stay where they are.
    unloaded = removed if arguments.spares else []
    if arguments.spares:
        removed, removed_set = [], set()
    used_spares = {entry["spare"] for entry in entries if "spare" in entry}

    # ------------------------------------------------------------------
    # Check by a second simulation
    # ------------------------------------------------------------------

    # The patched netlist is simulated again from other random words and
    # compared with the synthesized one at every load.
    instances = []
    move_of = {(move["instance"], move["pin"]): move["to"] for move in moves}
    for cell, instance, pins in routed.netlist.instances:
        if instance in removed_set or instance in used_spares:
            continue
        new_pins = {}
        for pin, nets in pins.items():
            bits = list(nets)
            for bit in range(len(bits)):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - bit}]"
                if (instance, label) in move_of:
                    bits[bit] = move_of[(instance, label)]
            new_pins[pin] = bits
        instances.append((cell, instance, new_pins))
    for entry in cells + flops:
        instances.append((entry["master"], entry["name"], {pin: [net] for pin, net in entry["pins"]}))
    aliases = dict(routed.netlist.aliases)
    for move in moves:
        if move["instance"] == "port":
            aliases[move["pin"]] = move["to"]
    patched = Design(None, arguments.top, library,
                     Patched(instances, routed.netlist.ports, routed.netlist.widths, aliases))
    check_boundary = boundary_words(arguments.seed + 1)
    value_check = synth.simulate(check_boundary, width, held)
    value_patched = patched.simulate(check_boundary, width, held)
    mismatches = []
    for point, net_synth, _ in sinks:
        if point[0] == "port":
            net_patched = patched.resolve(point[1])
        else:
            net_patched = patched.pins[point[0]][point[1]][point[2]]
        if patched.net_value(net_patched, value_patched, mask) != synth.net_value(net_synth, value_check, mask):
            mismatches.append(point)
    for entry in flops:
        for pin, net in synth.pins[entry["name"]].items():
            if pin in library.outputs[synth.cell(entry["name"])] or pin in library.clocks[synth.cell(entry["name"])]:
                continue
            if patched.net_value(patched.pins[entry["name"]][pin][0], value_patched, mask) != \
                    synth.net_value(net[0], value_check, mask):
                mismatches.append((entry["name"], pin, 0))

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by eco/eco_patch.py from the routed and synthesized netlists.\n\n")
        stream.write("# name master x y {pin net ...}\n")
        for variable, entries in (("eco_cells", cells), ("eco_flops", flops)):
            stream.write(f"set {variable} {{\n")
            for entry in entries:
                x, y = entry["place"] if entry["place"] else (None, None)
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in entry["pins"])
                name = entry.get("spare", entry["name"])
                stream.write(f"  {{{tcl_word(name)} {entry['master']} {number(x)} {number(y)} {{{pins}}}}}\n")
            stream.write("}\n\n")
        stream.write("# instance pin from to; the instance 'port' names an output port\n")
        stream.write("set eco_moves {\n")
        for move in moves:
            stream.write(f"  {{{tcl_word(move['instance'])} {tcl_word(move['pin'])} "
                         f"{tcl_word(move['from'])} {tcl_word(move['to'])}}}\n")
        stream.write("}\n\n")
        for variable, names in (("eco_removed", removed), ("eco_unloaded", unloaded)):
            stream.write(f"set {variable} {{\n")
            for instance in names:
                stream.write(f"  {tcl_word(instance)}\n")
            stream.write("}\n\n")

    summary = {
        "routed": arguments.routed,
        "synthesized": arguments.synth,
        "signature_bits": width,
        "loads_compared": len(sinks),
        "loads_changed": changed_before,
        "changed_loads": sorted({f"{point[0]}/{point[1]}" if point[0] != "port" else point[1] for point in changed}),
        "pins_moved": len(moves),
        "gates_added": len(cells),
        "flops_added": [entry["name"] for entry in flops],
        "gates_removed": len(removed),
        "loads_wrong_after_patch": len(mismatches),
        "gates_added_by_cell": dict(collections.Counter(entry["master"] for entry in cells)),
        "gates_removed_by_cell": dict(collections.Counter(routed.cell(name) for name in removed)),
        "gates_unloaded": len(unloaded),
        "gates_unloaded_by_cell": dict(collections.Counter(routed.cell(name) for name in unloaded)),
        "unloaded": unloaded,
        "spares_used": sorted(used_spares),
        "spare_distance_um": {"mean": sum(e.get("distance", 0) for e in cells + flops) / max(1, len(cells + flops)),
                              "max": max([e.get("distance", 0) for e in cells + flops] or [0])},
        "moves": moves,
        "removed": removed,
        "cells": cells + flops,
    }
    with open(arguments.report, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"eco patch: {changed_before} of {len(sinks)} loads change; {len(cells)} gates and {len(flops)} flops "
          f"added, {len(moves)} pins moved, {len(removed)} gates removed, {len(unloaded)} left unloaded; "
          f"{len(mismatches)} loads wrong in the second simulation")
    if mismatches:
        print("eco patch: wrong after the patch: " + " ".join("/".join(map(str, p)) for p in mismatches[:10]))
    return mismatches


def pin_label(design, entry):
    instance, pin, bit = entry
    count = len(design.pins[instance][pin])
    return pin if count == 1 else f"{pin}[{count - 1 - bit}]"


# A load that the second simulation finds wrong was broken by a move in
# its fan-in, which the signatures missed. The patch is made again with
# that fan-in left as it is, at most twice.
if __name__ == "__main__":
    protected = []
    for attempt in range(3):
        wrong = main(protected)
        if not wrong:
            break
        protected.extend(point for point in wrong if point not in protected)
        print(f"eco patch: made again with the fan-in of {len(protected)} loads kept")
    else:
        sys.exit(1)

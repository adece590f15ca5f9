#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_diff.py
# Cells and flops that differ between two netlists
# ------------------------------------------------------------------

"""Compare two flat gate-level netlists of one module by structure.

Every net gets a signature from the logic that drives it. Ports and the
outputs of flops, clock gates and macros are named, and a gate's output
is named by its function and the signatures of its inputs. Gates whose
signature is found in only one netlist are the logic that the change
adds or removes, whatever names the synthesis gave them. Drive strength
and threshold voltage are left out of the function, and gates that
differ only there are counted apart.

usage: netlist_diff.py --liberty LIB... --before A.v --after B.v [--top NAME]
"""

import argparse
import collections
import gzip
import re
import sys

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Output pins of each cell, and whether the cell holds state."""
    outputs = {}
    state = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    state_pattern = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|memory)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    continue
                if state_pattern.search(line):
                    state.add(cell)
    return outputs, state


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["const:" + b for b in bits]


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.parse(tokens(open(path).read()), top)

    def name(self, word):
        return word[1:] if word.startswith("\\") else word

    def bits(self, words, index):
        """Bits of one expression from index, most significant first."""
        word = words[index]
        if word == "{":
            bits = []
            index += 1
            while words[index] != "}":
                part, index = self.bits(words, index)
                bits.extend(part)
                if words[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in word:
            return constant_bits(word), index + 1
        net = self.name(word)
        index += 1
        if index < len(words) and words[index] == "[":
            high = int(words[index + 1])
            if words[index + 2] == ":":
                low = int(words[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return [f"{net}[{b}]" for b in range(high, low + step, step)], index
            return [f"{net}[{high}]"], index + 3
        if net in self.widths:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{b}]" for b in range(high, low + step, step)], index
        return [net], index

    def declaration(self, words, index, kind):
        index += 1
        width = None
        if words[index] == "[":
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        while words[index] != ";":
            if words[index] != ",":
                net = self.name(words[index])
                if width:
                    self.widths[net] = width
                if kind in ("input", "output"):
                    self.ports[net] = kind
            index += 1
        return index + 1

    def parse(self, words, top):
        index = 0
        while index < len(words) and not (words[index] == "module" and self.name(words[index + 1]) == top):
            index += 1
        if index == len(words):
            sys.exit(f"module {top} not found")
        while words[index] != ";":
            index += 1
        index += 1
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                index = self.declaration(words, index, word)
            elif word == "assign":
                left, index = self.bits(words, index + 1)
                right, index = self.bits(words, index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            else:
                cell = word
                instance = self.name(words[index + 1])
                index += 2
                if words[index] == "#":
                    sys.exit(f"parameters on instance {instance} are not read")
                index += 1
                pins = {}
                while words[index] != ")":
                    if words[index] == ".":
                        pin = words[index + 1]
                        if words[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            pins[pin], index = self.bits(words, index + 3)
                            index += 1
                    else:
                        index += 1
                self.instances.append((cell, instance, pins))
                index += 2

    def expand_ports(self):
        bits = []
        for net, kind in self.ports.items():
            if net in self.widths:
                high, low = self.widths[net]
                step = -1 if high >= low else 1
                bits.extend((f"{net}[{b}]", kind) for b in range(high, low + step, step))
            else:
                bits.append((net, kind))
        return bits


# ------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------

FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?)?(_ASAP7_75t_[A-Z]+)?$")


def function_of(cell):
    return FUNCTION.match(cell).group(1)


class Graph:
    """Gates, state cells and the nets between them."""

    def __init__(self, netlist, outputs, state):
        self.netlist = netlist
        self.state = state
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.inputs = {}
        self.output_net = {}
        self.gates = []
        self.holders = []
        for position, (cell, instance, pins) in enumerate(netlist.instances):
            cell_outputs = outputs.get(cell, set())
            self.inputs[position] = [(pin, bit, self.resolve(net))
                                     for pin, nets in sorted(pins.items()) if pin not in cell_outputs
                                     for bit, net in enumerate(nets)]
            for pin in cell_outputs:
                for bit, net in enumerate(pins.get(pin, [])):
                    self.driver[self.resolve(net)] = (position, pin, bit)
                    self.output_net[position] = self.resolve(net)
            for pin, bit, net in self.inputs[position]:
                self.readers[net].append((position, pin, bit))
            if cell in state or not cell_outputs:
                self.holders.append(position)
            else:
                self.gates.append(position)
        self.port_inputs = {net for net, kind in netlist.expand_ports() if kind == "input"}
        self.port_outputs = {self.resolve(net): net for net, kind in netlist.expand_ports() if kind == "output"}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cell(self, position):
        return self.netlist.instances[position][0]

    def instance(self, position):
        return self.netlist.instances[position][1]

    def source(self, net):
        """Name of a net's source if it is no gate, else the driving gate."""
        if net.startswith("const:"):
            return ("const", net[6:]), None
        if net in self.port_inputs:
            return ("in", net), None
        if net not in self.driver:
            return ("open", net), None
        position, pin, bit = self.driver[net]
        if position in self.gates:
            return None, position
        return ("state", self.instance(position), pin, bit), None


def forward_keys(graph):
    """A key for each gate from its function and its whole input cone."""
    key = {}
    for start in graph.gates:
        stack = [start]
        while stack:
            top = stack[-1]
            if top in key:
                stack.pop()
                continue
            pending = []
            parts = []
            for _, _, net in graph.inputs[top]:
                name, gate = graph.source(net)
                if gate is None:
                    parts.append(name)
                elif gate in key:
                    parts.append(key[gate])
                else:
                    pending.append(gate)
            if pending:
                stack.extend(pending)
                continue
            key[top] = hash((function_of(graph.cell(top)), tuple(sorted(parts, key=repr))))
            stack.pop()
    return key


def match(before, after):
    """Pairs of gates, first by equal input cones, then by equal readers."""
    pairs = {}
    keys_before = forward_keys(before)
    keys_after = forward_keys(after)
    waiting = collections.defaultdict(list)
    for gate in before.gates:
        waiting[keys_before[gate]].append(gate)
    for gate in after.gates:
        candidates = waiting.get(keys_after[gate])
        if candidates:
            pairs[gate] = candidates.pop()
    by_cone = len(pairs)

    # A gate of the same function whose output feeds the same state pins,
    # ports and paired gate pins is the same cell with other inputs.
    def readers_key(graph, position, mapped):
        net = graph.output_net.get(position)
        if net is None:
            return None
        parts = []
        if net in graph.port_outputs:
            parts.append(("out", graph.port_outputs[net]))
        for reader, pin, bit in graph.readers.get(net, []):
            if reader in graph.gates:
                if reader not in mapped:
                    return None
                parts.append(("gate", mapped[reader], pin))
            else:
                parts.append(("state", graph.instance(reader), pin, bit))
        if not parts:
            return None
        return (function_of(graph.cell(position)), tuple(sorted(parts, key=repr)))

    while True:
        paired_before = set(pairs.values())
        identity = {gate: gate for gate in before.gates if gate in paired_before}
        free_before = {}
        for gate in before.gates:
            if gate not in paired_before:
                key = readers_key(before, gate, identity)
                if key is not None:
                    free_before.setdefault(key, []).append(gate)
        found = 0
        for gate in after.gates:
            if gate not in pairs:
                key = readers_key(after, gate, pairs)
                if key is not None and free_before.get(key):
                    pairs[gate] = free_before[key].pop()
                    found += 1
        if found == 0:
            break
    return pairs, by_cone


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="tdq_slice")
    arguments = parser.parse_args()

    outputs, state = read_liberty(arguments.liberty)
    graphs = []
    for path in (arguments.before, arguments.after):
        netlist = Netlist(path, arguments.top)
        unknown = sorted({cell for cell, _, _ in netlist.instances if cell not in outputs})
        if unknown:
            sys.exit("cells missing from the Liberty files: " + " ".join(unknown))
        graphs.append(Graph(netlist, outputs, state))
    before, after = graphs

    pairs, by_cone = match(before, after)
    paired_before = set(pairs.values())
    added = [gate for gate in after.gates if gate not in pairs]
    removed = [gate for gate in before.gates if gate not in paired_before]
    resized = sum(1 for gate, old in pairs.items() if after.cell(gate) != before.cell(old))

    def by_function(graph, gates):
        total = collections.Counter(function_of(graph.cell(gate)) for gate in gates)
        return ", ".join(f"{name} {count}" for name, count in sorted(total.items(), key=lambda item: (-item[1], item[0])))

    def cone(graph, position):
        parts = []
        for _, _, net in graph.inputs[position]:
            name, gate = graph.source(net)
            parts.append(name if gate is None else ("gate", function_of(graph.cell(gate))))
        return parts

    holders_before = {before.instance(p): p for p in before.holders}
    holders_after = {after.instance(p): p for p in after.holders}
    flops_added = sorted(holders_after.keys() - holders_before.keys())
    flops_removed = sorted(holders_before.keys() - holders_after.keys())

    # A state cell is rewired when a pin now comes from a gate without a pair.
    rewired = []
    for name in sorted(holders_before.keys() & holders_after.keys()):
        position = holders_after[name]
        old = holders_before[name]
        new_sources = []
        for _, _, net in after.inputs[position]:
            label, gate = after.source(net)
            new_sources.append(label if gate is None else ("gate", pairs.get(gate, ("new", gate))))
        old_sources = []
        for _, _, net in before.inputs[old]:
            label, gate = before.source(net)
            old_sources.append(label if gate is None else ("gate", gate))
        if new_sources != old_sources:
            rewired.append(name)

    print(f"{'':34s}{'before':>9s}{'after':>9s}")
    print(f"{'gates':34s}{len(before.gates):9d}{len(after.gates):9d}")
    print(f"{'flops, clock gates and macros':34s}{len(before.holders):9d}{len(after.holders):9d}")
    print(f"gates paired by input cone        {by_cone:9d}")
    print(f"gates paired by readers           {len(pairs) - by_cone:9d}")
    print(f"gates only after                  {len(added):9d}   {by_function(after, added)}")
    print(f"gates only before                 {len(removed):9d}   {by_function(before, removed)}")
    print(f"paired gates of another size, Vt  {resized:9d}")
    print(f"flops added                       {len(flops_added):9d}   {' '.join(flops_added)}")
    print(f"flops removed                     {len(flops_removed):9d}   {' '.join(flops_removed)}")
    print(f"state cells fed by changed gates  {len(rewired):9d}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions of a netlist
# ------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.=#]")

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER    = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER  = re.compile(r"^(INV|CKINV)")


def stop(message):
    print(message, flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.instances = []
        self.loads     = {}
        self.alias     = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

def read_range(words, i):
    if words[i] != "[":
        return None, i
    return (int(words[i + 1]), int(words[i + 3])), i + 5


def read_bits(words, i, ranges):
    """One connection expression, as a list of net names, most significant first."""
    if words[i] == "{":
        bits = []
        i += 1
        while words[i] != "}":
            more, i = read_bits(words, i, ranges)
            bits += more
            if words[i] == ",":
                i += 1
        return bits, i + 1
    name = words[i]
    i += 1
    if i < len(words) and words[i] == "[":
        if words[i + 2] == ":":
            high, low = int(words[i + 1]), int(words[i + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], i + 5
        return [f"{name}[{words[i + 1]}]"], i + 3
    if name in ranges and ranges[name]:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], i
    return [name], i


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            words = tokens(stream.read())
        i = 0
        while i < len(words):
            if words[i] != "module":
                i += 1
                continue
            module = Module(words[i + 1])
            modules[module.name] = module
            ranges = {}
            i = words.index(";", i) + 1
            while words[i] != "endmodule":
                word = words[i]
                if word in ("input", "output", "inout", "wire"):
                    span, i = read_range(words, i + 1)
                    while True:
                        ranges[words[i]] = span
                        if word != "wire":
                            module.ports[words[i]] = (word, span)
                        i += 1
                        if words[i] == ";":
                            break
                        i += 1
                    i += 1
                elif word == "assign":
                    left, i = read_bits(words, i + 1, ranges)
                    right, i = read_bits(words, i + 1, ranges)
                    for target, source in zip(left, right):
                        module.alias[target] = source
                    i += 1
                else:
                    cell, name = words[i], words[i + 1]
                    i += 2
                    if words[i] == "#":
                        stop(f"scan: parameters on {name} are not read")
                    i += 1
                    pins = {}
                    while words[i] != ")":
                        if words[i] == ",":
                            i += 1
                            continue
                        pin = words[i + 1]
                        if words[i + 3] == ")":
                            pins[pin] = []
                            i += 4
                            continue
                        pins[pin], i = read_bits(words, i + 3, ranges)
                        i += 1
                    module.instances.append((cell, name.lstrip("\\"), pins))
                    i += 2
            i += 1
    return modules


def index_loads(modules):
    for module in modules.values():
        for number, (cell, name, pins) in enumerate(module.instances):
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    span = child.ports.get(pin, ("input", None))[1]
                    if span:
                        high, low = span
                        step = -1 if high >= low else 1
                        names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        names = [pin]
                else:
                    names = [pin]
                for pin_bit, net in zip(names, bits):
                    module.loads.setdefault(module.net(net), []).append((number, pin_bit))


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

def output_net(module, number, pin):
    bits = module.instances[number][2].get(pin)
    if not bits:
        return None
    return module.net(bits[0])


def hierarchical_net(module, modules, number, pin):
    cell, name, pins = module.instances[number]
    child = modules[cell]
    base, _, bit = pin.partition("[")
    span = child.ports[base][1]
    bits = pins.get(base, [])
    if span is None:
        return module.net(bits[0]) if bits else None
    high, low = span
    offset = (high - int(bit.rstrip("]"))) if high >= low else (int(bit.rstrip("]")) - high)
    return module.net(bits[offset]) if offset < len(bits) else None


def next_links(module, modules, net):
    """Scan inputs and output ports behind a net, through buffers and inverters, with their inversion."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        base = current.split("[")[0]
        if base in module.ports and module.ports[base][0] == "output":
            found.append(("port", current, inverted))
        for number, pin in module.loads.get(current, []):
            cell = module.instances[number][0]
            if cell in modules:
                if pin.startswith("scan_in"):
                    found.append(("block", (number, pin), inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", number, inverted))
            elif BUFFER.match(cell) and pin == "A":
                queue.append((output_net(module, number, "Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                queue.append((output_net(module, number, "Y"), inverted ^ 1))
    return found


def trace(modules, name, start, cache):
    """Length, inversion and end port of the chain that starts at a port of a module."""
    key = (name, start)
    if key in cache:
        return cache[key]
    module = modules[name]
    net = module.net(start)
    length = 0
    inverted = 0
    visited = set()
    blocks = []
    while True:
        links = next_links(module, modules, net)
        scan = [link for link in links if link[0] != "port"]
        if len(scan) > 1:
            stop(f"scan: {name} chain from {start} forks after {length} flops")
        if not scan:
            ports = [link for link in links if link[0] == "port" and link[1].startswith("scan_out")]
            if len(ports) != 1:
                stop(f"scan: {name} chain from {start} ends after {length} flops at no scan output")
            end = ports[0][1]
            if end != start.replace("scan_in", "scan_out"):
                stop(f"scan: {name} chain from {start} ends at {end}")
            cache[key] = (length, inverted ^ ports[0][2], end, blocks)
            return cache[key]
        kind, target, flip = scan[0]
        inverted ^= flip
        if kind == "flop":
            if target in visited:
                stop(f"scan: {name} chain from {start} loops after {length} flops")
            visited.add(target)
            length += 1
            inverted ^= 1
            net = output_net(module, target, "QN")
        else:
            number, pin = target
            child = module.instances[number][0]
            inner_length, inner_inverted, end, _ = trace(modules, child, pin, cache)
            length += inner_length
            inverted ^= inner_inverted
            blocks.append(number)
            net = hierarchical_net(module, modules, number, end)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_block_order(module, chain, blocks):
    """A chain that enters one copy of a block runs through every copy, in the order of their names."""
    cells = {module.instances[number][0] for number in blocks}
    expected = sorted((name for cell, name, _ in module.instances if cell in cells), key=natural)
    found = [module.instances[number][1] for number in blocks]
    if found != expected:
        stop(f"scan: chain {chain} of {module.name} runs through {' '.join(found)}, not {' '.join(expected)}")


def scan_flops(modules, name):
    module = modules[name]
    count = 0
    for cell, _, _ in module.instances:
        if cell in modules:
            count += scan_flops(modules, cell)
        elif SCAN_FLOP.match(cell):
            count += 1
    return count


# ------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        stop("usage: scan_chains.py TOP TABLE NETLIST...")
    top, table, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    modules = read_netlist(paths)
    if top not in modules:
        stop(f"scan: no module {top} in {' '.join(paths)}")
    index_loads(modules)
    span = modules[top].ports.get("scan_in", ("input", None))[1]
    if span is None:
        stop(f"scan: {top} has no scan_in bus")
    chains = range(min(span), max(span) + 1)
    cache = {}
    rows = []
    for chain in chains:
        length, inverted, _, blocks = trace(modules, top, f"scan_in[{chain}]", cache)
        check_block_order(modules[top], chain, blocks)
        path = ""
        if blocks:
            path = f" through {modules[top].instances[blocks[0]][1]} to {modules[top].instances[blocks[-1]][1]}"
        rows.append((chain, length, inverted))
        print(f"scan: chain {chain} of {top}, {length} flops{path}, {'inverting' if inverted else 'not inverting'}")
    total = scan_flops(modules, top)
    chained = sum(row[1] for row in rows)
    if chained != total:
        stop(f"scan: the chains of {top} hold {chained} of {total} scan flops")
    with open(table, "w") as stream:
        for row in rows:
            stream.write("%d %d %d\n" % row)


if __name__ == "__main__":
    main()

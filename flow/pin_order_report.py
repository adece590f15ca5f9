#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order_report.py
# Pin order along the die edges, from the DEF
# ------------------------------------------------------------------

# pin_order_report.py DEF OUT EDGE [EDGE ...]

import sys

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGES = ("south", "west", "north", "east")


def fail(message):
    print("PIN ORDER FAIL: " + message)
    sys.exit(1)


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise ValueError("no point at " + " ".join(tokens[at:at + 4]))
    return int(tokens[at + 1]), int(tokens[at + 2])


# ------------------------------------------------------------------
# Header and PINS section
# ------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    statements = []
    in_pins = False
    text = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    if len(words) != 10 or words[-1] != ";":
                        fail("%s: DIEAREA is not one rectangle: %s" % (path, line.strip()))
                    die = point(words, 1) + point(words, 5)
                elif words[0] == "PINS":
                    in_pins = True
                    count = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            text.append(line)
        else:
            fail("%s: no complete PINS section" % path)

    if units is None or die is None:
        fail("%s: no UNITS or DIEAREA ahead of the pins" % path)
    for statement in " ".join(text).replace("(", " ( ").replace(")", " ) ").split(";"):
        if statement.strip():
            statements.append(statement.split())
    if len(statements) != count:
        fail("%s: PINS announces %d pins, the section holds %d" % (path, count, len(statements)))
    return units, die, statements


# ------------------------------------------------------------------
# One pin statement
# ------------------------------------------------------------------

# Every keyword of a pin statement is known here, so that a pin that the
# report cannot place stops it instead of being left out.
def read_pin(tokens):
    if tokens[0] != "-":
        raise ValueError("statement does not start with '-'")
    pin = {"name": tokens[1], "use": "SIGNAL", "special": False, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise ValueError("unexpected '%s'" % tokens[at])
        keyword = tokens[at + 1]
        if keyword in ("NET", "DIRECTION"):
            at += 3
        elif keyword == "USE":
            pin["use"] = tokens[at + 2]
            at += 3
        elif keyword == "SPECIAL":
            pin["special"] = True
            at += 2
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
            at += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            low = point(tokens, at + 3)
            high = point(tokens, at + 7)
            port["shapes"].append((tokens[at + 2], low, high))
            at += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ValueError("placement ahead of any shape")
            orientation = tokens[at + 6]
            if orientation not in ORIENTATIONS:
                raise ValueError("unknown orientation " + orientation)
            port["origin"] = (point(tokens, at + 2), orientation)
            at += 7
        else:
            raise ValueError("unknown keyword " + keyword)
    return pin


# ------------------------------------------------------------------
# Edge of each port
# ------------------------------------------------------------------

def locate(pin, die):
    if not pin["ports"]:
        raise ValueError("no shape")
    rows = []
    for port in pin["ports"]:
        if port["origin"] is None or len(port["shapes"]) != 1:
            raise ValueError("port has %d shapes and %s placement"
                             % (len(port["shapes"]), "a" if port["origin"] else "no"))
        layer, low, high = port["shapes"][0]
        (x, y), orientation = port["origin"]
        corners = [ORIENTATIONS[orientation](*low), ORIENTATIONS[orientation](*high)]
        left = x + min(c[0] for c in corners)
        right = x + max(c[0] for c in corners)
        bottom = y + min(c[1] for c in corners)
        top = y + max(c[1] for c in corners)
        touched = [edge for edge, hit in zip(EDGES, (bottom == die[1], left == die[0],
                                                     top == die[3], right == die[2])) if hit]
        rows.append((touched, layer, (left + right) / 2, (bottom + top) / 2))
    return rows


def main():
    if len(sys.argv) < 4 or any(edge not in EDGES for edge in sys.argv[3:]):
        fail("usage: pin_order_report.py DEF OUT EDGE [EDGE ...], edges among " + " ".join(EDGES))
    path, out, edges = sys.argv[1], sys.argv[2], sys.argv[3:]

    units, die, statements = read_def(path)
    lines = {edge: [] for edge in edges}
    errors = []
    for tokens in statements:
        try:
            pin = read_pin(tokens)
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            rows = locate(pin, die)
        except (ValueError, IndexError) as error:
            errors.append("%s: cannot read pin statement '%s': %s" % (path, " ".join(tokens[:4]), error))
            continue
        for touched, layer, x, y in rows:
            if len(touched) != 1 or touched[0] not in edges:
                where = " and ".join(touched) if touched else "no edge"
                errors.append("%s: pin %s lies on %s, outside the %s edge" % (path, pin["name"], where, " and ".join(edges)))
                continue
            along = x if touched[0] in ("south", "north") else y
            lines[touched[0]].append((along, pin["name"], layer, x / units, y / units))

    for edge in edges:
        if not lines[edge]:
            errors.append("%s: no pin on the %s edge" % (path, edge))
    if errors:
        for error in errors[:20]:
            print(error)
        fail("%d faults in %s" % (len(errors), path))

    # South and north pins run west to east, west and east pins south to
    # north.
    with open(out, "w") as report:
        report.write("# die %.3f x %.3f um\n" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
        report.write("# %-6s %6s  %-24s %-5s %10s %10s\n" % ("edge", "order", "pin", "layer", "x_um", "y_um"))
        for edge in edges:
            for order, (along, name, layer, x, y) in enumerate(sorted(lines[edge]), 1):
                report.write("%-8s %6d  %-24s %-5s %10.3f %10.3f\n" % (edge, order, name, layer, x, y))
    print("pin order of %s: %s" % (path, ", ".join("%d %s" % (len(lines[edge]), edge) for edge in edges)))


if __name__ == "__main__":
    main()

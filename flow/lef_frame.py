#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_frame.py
# Outline and pins of a LEF abstract, as text
# ------------------------------------------------------------------

# lef_frame.py LEF

import sys
from decimal import Decimal, InvalidOperation

# Coordinates are printed in microns with this many decimals. A value
# finer than that stops the script, so that no move can round away.
DECIMALS = 4
STEP = Decimal(1).scaleb(-DECIMALS)

MACRO_FRAME = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_FRAME = ("DIRECTION", "USE", "SHAPE")


class FrameError(Exception):
    pass


# ------------------------------------------------------------------
# Statements
# ------------------------------------------------------------------

class Reader:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.tokens = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                self.lines.append(line.rstrip("\n"))
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((word, number))
        self.at = 0

    def fault(self, number, message):
        return FrameError("%s:%d: %s: %s" % (self.path, number, message, self.lines[number - 1].strip()))

    def done(self):
        return self.at >= len(self.tokens)

    def peek(self):
        if self.at >= len(self.tokens):
            raise FrameError("%s: file ends inside a block" % self.path)
        return self.tokens[self.at]

    # A statement runs to its semicolon, except for the block keywords,
    # which the caller reads with take().
    def statement(self):
        start = self.tokens[self.at][1]
        words = []
        while self.at < len(self.tokens):
            word, number = self.tokens[self.at]
            self.at += 1
            if word == ";":
                return words, start
            words.append(word)
        raise FrameError("%s:%d: statement has no ';' before the end of the file" % (self.path, start))

    def take(self, count):
        if self.at + count > len(self.tokens):
            raise FrameError("%s: file ends inside a block" % self.path)
        words = [word for word, number in self.tokens[self.at:self.at + count]]
        number = self.tokens[self.at][1]
        self.at += count
        return words, number


def micron(reader, number, text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise reader.fault(number, "'%s' is not a number" % text)
    if not value.is_finite() or value != value.quantize(STEP):
        raise reader.fault(number, "'%s' is finer than %d decimals" % (text, DECIMALS))
    return "%.*f" % (DECIMALS, value)


def microns(reader, number, words):
    return [micron(reader, number, word) for word in words]


# ------------------------------------------------------------------
# Port shapes
# ------------------------------------------------------------------

def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        word, number = reader.peek()
        if word == "END":
            reader.take(1)
            break
        words, number = reader.statement()
        keyword = words[0] if words else ""

        if keyword == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
            continue
        if keyword == "CLASS" and len(words) == 2:
            shapes.append("CLASS " + words[1])
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise reader.fault(number, "pin %s: cannot read this port statement" % pin)
        if layer is None:
            raise reader.fault(number, "pin %s: shape ahead of any LAYER" % pin)

        mask = []
        points = words[1:]
        if points[:1] == ["MASK"]:
            mask, points = points[:2], points[2:]
        if keyword == "RECT":
            if len(points) != 4:
                raise reader.fault(number, "pin %s: RECT needs four numbers" % pin)
            x1, y1, x2, y2 = (Decimal(value) for value in microns(reader, number, points))
            points = ["%.*f" % (DECIMALS, value) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
        else:
            if len(points) < 6 or len(points) % 2:
                raise reader.fault(number, "pin %s: POLYGON needs three or more points" % pin)
            points = microns(reader, number, points)
        shapes.append(" ".join(["LAYER", layer, keyword] + mask + points))

    if not any(shape.startswith("LAYER") for shape in shapes):
        raise reader.fault(number, "pin %s: port without a shape" % pin)
    return sorted(shapes)


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def read_pin(reader, name):
    facts = {}
    ports = []
    while True:
        word, number = reader.peek()
        if word == "END":
            (end, closing), number = reader.take(2)
            if closing != name:
                raise reader.fault(number, "pin %s closed as %s" % (name, closing))
            break
        if word == "PORT":
            reader.take(1)
            ports.append(read_port(reader, name))
            continue
        words, number = reader.statement()
        if len(words) < 2 or words[0] not in PIN_FRAME:
            raise reader.fault(number, "pin %s: cannot read this statement" % name)
        facts[words[0]] = " ".join(words[1:])

    if not ports:
        raise reader.fault(number, "pin %s has no PORT" % name)
    lines = ["PIN %s %s %s" % (name, keyword, facts.get(keyword, "unset")) for keyword in ("DIRECTION", "USE")]
    if "SHAPE" in facts:
        lines.append("PIN %s SHAPE %s" % (name, facts["SHAPE"]))
    for index, shapes in enumerate(sorted(ports), 1):
        lines += ["PIN %s PORT %d %s" % (name, index, shape) for shape in shapes]
    return lines


# ------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------

# Obstructions follow the routing inside the block, so they are read
# past and left out of the frame.
def skip_obstructions(reader):
    while True:
        word, number = reader.peek()
        if word == "END":
            reader.take(1)
            return
        reader.statement()


def read_macro(reader, name):
    header = {}
    pins = {}
    while True:
        word, number = reader.peek()
        if word == "END":
            (end, closing), number = reader.take(2)
            if closing != name:
                raise reader.fault(number, "macro %s closed as %s" % (name, closing))
            break
        if word == "PIN":
            (keyword, pin), number = reader.take(2)
            if pin in pins:
                raise reader.fault(number, "pin %s appears twice" % pin)
            pins[pin] = read_pin(reader, pin)
            continue
        if word == "OBS":
            reader.take(1)
            skip_obstructions(reader)
            continue
        words, number = reader.statement()
        keyword = words[0] if words else ""
        if keyword not in MACRO_FRAME:
            raise reader.fault(number, "macro %s: cannot read this statement" % name)
        if keyword == "ORIGIN":
            if len(words) != 3:
                raise reader.fault(number, "macro %s: ORIGIN is not one point" % name)
            words = ["ORIGIN"] + microns(reader, number, words[1:])
        elif keyword == "FOREIGN":
            if len(words) not in (2, 4, 5):
                raise reader.fault(number, "macro %s: FOREIGN is not 'NAME [X Y [ORIENT]]'" % name)
            words = words[:2] + microns(reader, number, words[2:4]) + words[4:]
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise reader.fault(number, "macro %s: SIZE is not 'W BY H'" % name)
            words = ["SIZE", micron(reader, number, words[1]), "BY", micron(reader, number, words[3])]
        header[keyword] = " ".join(words)

    if "SIZE" not in header:
        raise FrameError("%s: macro %s has no SIZE" % (reader.path, name))
    if not pins:
        raise FrameError("%s: macro %s has no PIN" % (reader.path, name))

    # A LEF macro without ORIGIN has its origin at 0 0.
    header.setdefault("ORIGIN", "ORIGIN %.*f %.*f" % (DECIMALS, 0, DECIMALS, 0))
    lines = ["MACRO " + name]
    lines += [header[keyword] for keyword in MACRO_FRAME if keyword in header]
    lines.append("PINS %d" % len(pins))
    for pin in sorted(pins):
        lines += pins[pin]
    return lines


def read_frame(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        (word,), number = reader.take(1)
        if word == "MACRO":
            (name,), number = reader.take(1)
            macros.append(read_macro(reader, name))

        # Property definitions name MACRO as an object type.
        elif word == "PROPERTYDEFINITIONS":
            words = []
            while words[-2:] != ["END", "PROPERTYDEFINITIONS"]:
                words += reader.take(1)[0]
    if not macros:
        raise FrameError("%s: no MACRO" % path)
    if len(macros) > 1:
        raise FrameError("%s: %d macros, an abstract holds one" % (path, len(macros)))
    return macros[0]


def main():
    if len(sys.argv) != 2:
        print("usage: lef_frame.py LEF", file=sys.stderr)
        sys.exit(2)
    try:
        lines = read_frame(sys.argv[1])
    except (FrameError, OSError) as error:
        print("LEF FRAME FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

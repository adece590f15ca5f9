# ------------------------------------------------------------------
# model_tables.py
# Input constraint tables of a timing model from the layout
# ------------------------------------------------------------------

"""Usage: model_tables.py request MODEL REQUEST
          model_tables.py apply MODEL REQUEST ANSWER

'request' lists the slews of every setup and hold table of MODEL: one
set of clock slews a clock, the largest of its tables' last index, and
each pin's own data slews. 'apply' writes the constraints that the layout
gave at those slews into MODEL's tables, each with its own indices."""

import re
import sys

TEMPLATE = re.compile(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", re.S)
PIN = re.compile(r'\n(\s*)pin\("([^"]+)"\)\s*\{')
ARC = re.compile(r'timing\(\)\s*\{\s*related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(setup_rising|hold_rising);')
TABLE = re.compile(r'(rise|fall)_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}')


def fail(message):
    print(f"model_tables.py: {message}")
    sys.exit(1)


def templates(text):
    found = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'(index_\d)\("([^"]*)"\);', body)}
        found[name] = (variables, indices)
    return found


def arcs(text):
    """(pin, clock, kind, table name, template, start, end) of every constraint table"""
    pins = list(PIN.finditer(text))
    found = []
    for number, pin in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body_start = pin.end()
        for arc in ARC.finditer(text, body_start, end):
            arc_end = text.find("timing()", arc.end(), end)
            arc_end = end if arc_end < 0 else arc_end
            for table in TABLE.finditer(text, arc.end(), arc_end):
                found.append((pin.group(2), arc.group(1), arc.group(2), table.group(1), table.group(2),
                              table.start(), table.end()))
    return found


def slews_of(template, found):
    """(clock slews, data slews) of a constraint template"""
    if template not in found:
        fail(f"no template {template}")
    variables, indices = found[template]
    order = [variables.get("variable_1"), variables.get("variable_2")]
    if sorted(order) != ["constrained_pin_transition", "related_pin_transition"]:
        fail(f"template {template} is not indexed by the two transitions")
    clock = indices["index_1"] if order[0] == "related_pin_transition" else indices["index_2"]
    data = indices["index_2"] if order[0] == "related_pin_transition" else indices["index_1"]
    return clock, data, order[0] == "related_pin_transition"


def request(model, path):
    text = open(model).read()
    found = templates(text)
    clocks, pins = {}, {}
    for pin, clock, kind, edge, template, start, end in arcs(text):
        clock_slews, data_slews, _ = slews_of(template, found)
        if clock in clocks and len(clocks[clock]) != len(clock_slews):
            fail(f"{pin}: the tables of {clock} differ in size")
        previous = clocks.get(clock, clock_slews)
        clocks[clock] = previous[:-1] + [max(previous[-1], clock_slews[-1])]
        if pin in pins and pins[pin][1] != data_slews:
            fail(f"{pin}: its tables differ in their data slews")
        pins[pin] = (clock, data_slews)
    if not pins:
        fail(f"{model} has no setup or hold table")
    with open(path, "w") as out:
        for clock, slews in clocks.items():
            out.write(f"clock {clock} {' '.join(f'{slew:g}' for slew in slews)}\n")
        for pin, (clock, slews) in pins.items():
            out.write(f"pin {pin} {clock} {' '.join(f'{slew:g}' for slew in slews)}\n")


def apply(model, asked, path):
    text = open(model).read()
    found = templates(text)
    clock_slews = {}
    for line in open(asked):
        fields = line.split()
        if fields and fields[0] == "clock":
            clock_slews[fields[1]] = fields[2:]
    answers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: cannot read '{line.strip()}'")
        answers[(fields[0], int(fields[1]), int(fields[2]))] = fields[3:]
    if not answers:
        fail(f"{path} is empty")

    pieces, last, replaced, kept = [], 0, 0, 0
    for pin, clock, kind, edge, template, start, end in arcs(text):
        clock_list, data_list, clock_first = slews_of(template, found)
        steps = len(clock_list)
        column = {"setup_rising": 0, "hold_rising": 2}[kind] + (0 if edge == "rise" else 1)
        rows = []
        for outer in range(steps):
            row = []
            for inner in range(steps):
                clock_index, data_index = (outer, inner) if clock_first else (inner, outer)
                key = (pin, clock_index, data_index)
                if key not in answers:
                    fail(f"no figure for {pin} at slews {clock_index}, {data_index}")
                row.append(answers[key][column])
            rows.append(row)
        if any(value == "none" for row in rows for value in row):
            kept += 1
            continue
        clock_index_line = ",".join(clock_slews[clock])
        data_index_line = ",".join(f"{slew:g}" for slew in data_list)
        index_1, index_2 = (clock_index_line, data_index_line) if clock_first else (data_index_line, clock_index_line)
        values = ",\\\n ".join('"' + ",".join(f"{float(value):.2f}" for value in row) + '"' for row in rows)
        pieces.append(text[last:start])
        pieces.append(f'{edge}_constraint({template}) {{\n'
                      f' index_1("{index_1}");\n index_2("{index_2}");\n values({values});\n        }}')
        last = end
        replaced += 1
    pieces.append(text[last:])
    if replaced == 0:
        fail(f"no table of {model} was replaced")
    with open(model, "w") as out:
        out.write("".join(pieces))
    print(f"model_tables.py: {replaced} constraint tables of {model} timed on the layout, {kept} kept")


if __name__ == "__main__":
    if sys.argv[1:2] == ["request"] and len(sys.argv) == 4:
        request(*sys.argv[2:])
    elif sys.argv[1:2] == ["apply"] and len(sys.argv) == 5:
        apply(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)

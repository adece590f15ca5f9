#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layers.py
# GDS layers that differ between two revisions
# ------------------------------------------------------------------

# gds_layers.py --top CELL [--lyp FILE] [--lyt FILE] --report FILE A.gds B.gds

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

INTERCONNECT = re.compile(r"[MV][1-9]")
EXAMPLES     = 3


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------

def read_layer_names(lyp_path, lyt_path):
    names = {}
    try:
        tree = ElementTree.parse(lyp_path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {lyp_path}: {error}")
    for entry in tree.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source", ""))
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name", "")).strip()
        if name:
            names.setdefault((int(source[1]), int(source[2])), name)
    if not names:
        raise CheckError(f"{lyp_path} names no layer")

    # The die area (235/0) is named only in the technology's LEF/DEF map,
    # which the GDS merge writes it by.
    try:
        technology = ElementTree.parse(lyt_path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology {lyt_path}: {error}")
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def is_interconnect(name):
    return bool(INTERCONNECT.fullmatch(re.split(r"[\s.]", name)[0]))


# ------------------------------------------------------------------
# Cell contents
# ------------------------------------------------------------------

# Boxes, paths and polygons are all compared as normalised polygons, so a
# shape that is written another way but covers the same area is equal.
# Properties of shapes and instances are not compared.
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans}"
    polygon = shape.polygon
    if polygon is not None:
        return str(polygon)
    return str(shape)


class CellContents:
    __slots__ = ("shapes", "instances", "children")

    def __init__(self):
        self.shapes    = {}
        self.instances = Counter()
        self.children  = set()


def read_contents(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")

    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}

    cells = {}
    for index in [top.cell_index()] + sorted(top.called_cells()):
        cell = layout.cell(index)
        contents = CellContents()
        for layer_index, layer in layers.items():
            shapes = cell.shapes(layer_index)
            if not shapes.is_empty():
                contents.shapes[layer] = Counter(shape_key(shape) for shape in shapes.each())
        for instance in cell.each_inst():
            array = instance.dcell_inst
            placement = str(array.trans if not array.is_complex() else array.cplx_trans)
            if array.is_regular_array():
                placement += f" array {array.na}x{array.nb} {array.a} {array.b}"
            master = cell_names[array.cell_index]
            contents.instances[(master, placement)] += 1
            contents.children.add(master)
        cells[cell.name] = contents
    return layout.dbu, cells


# Layers that a cell holds with everything below it
def flat_layers(cells):
    layers = {}

    def visit(name):
        if name not in layers:
            contents = cells[name]
            found = set(contents.shapes)
            for child in contents.children:
                found |= visit(child)
            layers[name] = found
        return layers[name]

    for name in cells:
        visit(name)
    return layers


# ------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------

def expand(counter):
    return [key for key, count in sorted(counter.items()) for _ in range(count)]


# GDS instances carry no names, so an instance is matched by placement
# first (changed master) and then by master in sorted order (moved), which
# also takes a removed and an added instance of one master for a move.
# What is left was removed or added.
def classify_instances(only_a, only_b):
    changes = []
    by_place_a = defaultdict(list)
    for master, placement in expand(only_a):
        by_place_a[placement].append(master)
    rest_b = []
    for master, placement in expand(only_b):
        if by_place_a[placement]:
            old = by_place_a[placement].pop(0)
            changes.append(("changed master", old, master, placement, placement))
        else:
            rest_b.append((master, placement))

    by_master_a = defaultdict(list)
    for placement, masters in sorted(by_place_a.items()):
        for master in masters:
            by_master_a[master].append(placement)
    by_master_b = defaultdict(list)
    for master, placement in rest_b:
        by_master_b[master].append(placement)

    for master in sorted(set(by_master_a) | set(by_master_b)):
        placements_a, placements_b = by_master_a[master], by_master_b[master]
        moved = min(len(placements_a), len(placements_b))
        for before, after in zip(placements_a[:moved], placements_b[:moved]):
            changes.append(("moved", master, master, before, after))
        for before in placements_a[moved:]:
            changes.append(("removed", master, None, before, None))
        for after in placements_b[moved:]:
            changes.append(("added", None, master, None, after))
    return changes


def compare(cells_a, cells_b, layers_a, layers_b):
    empty = CellContents()
    shape_differences, instance_differences = [], []
    for name in sorted(set(cells_a) | set(cells_b)):
        contents_a = cells_a.get(name, empty)
        contents_b = cells_b.get(name, empty)

        for layer in sorted(set(contents_a.shapes) | set(contents_b.shapes)):
            shapes_a = contents_a.shapes.get(layer, Counter())
            shapes_b = contents_b.shapes.get(layer, Counter())
            if shapes_a != shapes_b:
                shape_differences.append({
                    "cell": name, "layer": layer,
                    "count_a": shapes_a.total(), "count_b": shapes_b.total(),
                    "only_a": (shapes_a - shapes_b).total(), "only_b": (shapes_b - shapes_a).total()})

        if contents_a.instances != contents_b.instances:
            only_a = contents_a.instances - contents_b.instances
            only_b = contents_b.instances - contents_a.instances
            for kind, old, new, before, after in classify_instances(only_a, only_b):
                layers = set()
                if old is not None:
                    layers |= layers_a[old]
                if new is not None:
                    layers |= layers_b[new]
                instance_differences.append({
                    "cell": name, "kind": kind, "old": old, "new": new,
                    "before": before, "after": after, "layers": layers})
    return shape_differences, instance_differences


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


def table(rows, right=()):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def cell_sections(top, shape_differences, instance_differences, names):
    lines = []
    cells = sorted({entry["cell"] for entry in shape_differences + instance_differences},
                   key=lambda name: (name != top, name))
    for cell in cells:
        title = f"Top cell {cell}, own differences" if cell == top else f"Sub-cell {cell}"
        lines += ["", title]

        shapes = [entry for entry in shape_differences if entry["cell"] == cell]
        if shapes:
            rows = [("Layer", "Name", "Shapes A", "Shapes B", "Only in A", "Only in B")]
            for entry in shapes:
                rows.append((layer_text(entry["layer"]), names.get(entry["layer"], "(no name)"),
                             entry["count_a"], entry["count_b"], entry["only_a"], entry["only_b"]))
            lines += table(rows, right=(2, 3, 4, 5))

        instances = [entry for entry in instance_differences if entry["cell"] == cell]
        if instances:
            groups = defaultdict(list)
            for entry in instances:
                groups[(entry["kind"], entry["old"] or "", entry["new"] or "")].append(entry)
            rows = [("Instances", "Count", "Master in A", "Master in B", "Layers")]
            for (kind, old, new), entries in sorted(groups.items()):
                layers = set().union(*(entry["layers"] for entry in entries))
                rows.append((kind, len(entries), old or "-", new or "-",
                             " ".join(layer_text(layer) for layer in sorted(layers)) or "-"))
            lines += table(rows, right=(1,))
            for (kind, old, new), entries in sorted(groups.items()):
                for entry in entries[:EXAMPLES]:
                    if kind == "moved":
                        lines.append(f"    moved {old} from {entry['before']} to {entry['after']}")
                    elif kind == "changed master":
                        lines.append(f"    {old} changed to {new} at {entry['before']}")
                    else:
                        lines.append(f"    {kind} {old or new} at {entry['before'] or entry['after']}")
    return lines


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def run(arguments):
    names = read_layer_names(arguments.lyp, arguments.lyt)
    dbu_a, cells_a = read_contents(arguments.gds_a, arguments.top)
    dbu_b, cells_b = read_contents(arguments.gds_b, arguments.top)
    if abs(dbu_a - dbu_b) > 1e-12:
        raise CheckError(f"the database units differ ({dbu_a} um in A, {dbu_b} um in B)")

    layers_a = flat_layers(cells_a)
    layers_b = flat_layers(cells_b)
    shape_differences, instance_differences = compare(cells_a, cells_b, layers_a, layers_b)

    # Layers at the top, each with the cells that change it
    through = defaultdict(set)
    for entry in shape_differences:
        through[entry["layer"]].add(entry["cell"])
    for entry in instance_differences:
        for layer in entry["layers"]:
            through[layer].add(entry["cell"])
    differing = sorted(through)

    unnamed = sorted((layers_a[arguments.top] | layers_b[arguments.top]) - set(names))
    base = [layer for layer in differing if layer in names and not is_interconnect(names[layer])]
    placed = [entry for entry in instance_differences
              if not entry["layers"] or any(not is_interconnect(names.get(layer, "")) for layer in entry["layers"])]

    top_a = cells_a[arguments.top].shapes
    top_b = cells_b[arguments.top].shapes
    summary = [f"GDS layers of {arguments.top}, revision A against revision B",
               f"  A  {arguments.gds_a} ({len(cells_a)} cells in the hierarchy)",
               f"  B  {arguments.gds_b} ({len(cells_b)} cells in the hierarchy)",
               f"  layer names from {arguments.lyp} and {arguments.lyt}",
               ""]
    if differing:
        summary.append(f"Layers that differ at {arguments.top}: {len(differing)}")
        rows = [("Layer", "Name", "Mask set", "Top shapes A", "Top shapes B", "Top cell", "Through sub-cells")]
        for layer in differing:
            name = names.get(layer, "(no name)")
            kind = "interconnect" if is_interconnect(name) else "base"
            cells = through[layer]
            rows.append((layer_text(layer), name, kind,
                         top_a.get(layer, Counter()).total(), top_b.get(layer, Counter()).total(),
                         "differs" if arguments.top in cells else "same",
                         ", ".join(sorted(cells - {arguments.top})) or "-"))
        summary += table(rows, right=(3, 4))
    else:
        summary.append(f"No layer differs at {arguments.top}.")
    details = cell_sections(arguments.top, shape_differences, instance_differences, names)

    # A metal-only change keeps every cell that has a base layer in place.
    # Via cells hold interconnect layers alone and may come and go. A cell
    # without layout is taken for a macro shell and must stay in place too.
    failures = []
    if unnamed:
        failures.append("unnamed layers, not in the layer properties: "
                        + ", ".join(layer_text(layer) for layer in unnamed))
    if base:
        failures.append("base layers differ: "
                        + ", ".join(f"{layer_text(layer)} {names[layer]}" for layer in base))
    if placed:
        counts = Counter(entry["kind"] for entry in placed)
        failures.append("instances other than vias changed: "
                        + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    verdict = ["", "differing layers: " + (" ".join(layer_text(layer) for layer in differing) or "none")]
    if failures:
        verdict += [f"GDS LAYER CHECK FAIL: {arguments.top}: {failure}" for failure in failures]
    elif differing:
        verdict.append(f"GDS LAYER CHECK PASS: {arguments.top}: {len(differing)} interconnect layers differ ("
                       + ", ".join(names[layer] for layer in differing) + ")")
    else:
        verdict.append(f"GDS LAYER CHECK PASS: {arguments.top}: no layer differs")
    return summary, details, verdict, not failures


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two revisions.")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--lyp", default=os.path.join(kit, "asap7.lyp"), help="kit layer properties")
    parser.add_argument("--lyt", default=os.path.join(kit, "asap7.lyt"), help="kit technology file")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("gds_a", help="revision A GDS")
    parser.add_argument("gds_b", help="revision B GDS")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        summary, details, verdict, passed = run(arguments)
    except CheckError as error:
        summary, details, verdict, passed = [], [], [f"GDS LAYER CHECK FAIL: {arguments.top}: {error}"], False

    # The cell by cell differences go to the report alone.
    print("\n".join(summary + verdict))
    try:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as report:
            report.write("\n".join(summary + details + verdict) + "\n")
    except OSError as error:
        print(f"GDS LAYER CHECK FAIL: {arguments.top}: cannot write {arguments.report}: {error}")
        return 1

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"report {arguments.report}, compared in {time.monotonic() - start:.0f} s, peak memory {peak:.0f} MB")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_readback.py
# Block abstract read back against its DEF and GDS
# ------------------------------------------------------------------

# lef_readback.py layout --lef-dump F --def-dump F --gds F --lyt F
#                        --layers "M1 ... M9" --supply-layer M9 [--report F]
# lef_readback.py same --rev-a F --rev-b F [--report F]
#
# The dumps are written by lef_readback.tcl in the layout tool.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SUPPLY   = ("POWER", "GROUND")
EXAMPLES = 3


class CheckError(Exception):
    pass


def examples(items):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:EXAMPLES])
    if len(items) > EXAMPLES:
        text += f" and {len(items) - EXAMPLES} more"
    return text


def box_text(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in (box.left, box.bottom, box.right, box.top)) + ")"


# ------------------------------------------------------------------
# Dumps
# ------------------------------------------------------------------

class Pin:
    def __init__(self, direction, use):
        self.direction = direction
        self.use       = use
        self.shapes    = []
        self.placement = []


class Dump:
    def __init__(self):
        self.units   = None
        self.spacing = {}
        self.outline = None
        self.kind    = None
        self.pins    = {}
        self.obs     = []
        self.stripes = []


def read_dump(path):
    dump = Dump()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            key = fields[0]
            if key == "units" and len(fields) == 2:
                dump.units = int(fields[1])
            elif key == "layer" and len(fields) == 3:
                dump.spacing[fields[1]] = int(fields[2])
            elif key == "macro" and len(fields) == 3:
                dump.kind = fields[2]
            elif key == "design" and len(fields) == 2:
                dump.kind = "DESIGN"
            elif key == "outline" and len(fields) == 5:
                x, y, width, height = map(int, fields[1:])
                dump.outline = db.Box(-x, -y, width - x, height - y)
            elif key == "die" and len(fields) == 5:
                dump.outline = db.Box(*map(int, fields[1:]))
            elif key == "pin" and len(fields) == 4:
                dump.pins[fields[1]] = Pin(fields[2], fields[3])
            elif key == "rect" and len(fields) == 7:
                dump.pins[fields[1]].shapes.append((fields[2], db.Box(*map(int, fields[3:]))))
            elif key == "placement" and len(fields) == 3:
                dump.pins[fields[1]].placement.append(fields[2])
            elif key == "obs" and len(fields) == 7:
                dump.obs.append((fields[2], db.Box(*map(int, fields[3:]))))
            elif key == "stripe" and len(fields) == 7:
                dump.stripes.append((fields[1], fields[2], db.Box(*map(int, fields[3:]))))
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if dump.units is None or dump.outline is None or not dump.spacing or not dump.pins:
        raise CheckError(f"{path} lacks its units, routing layers, outline or pins")
    return dump


# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The DEF reader of the GDS merge names each layer as the kit's layer map
# in the technology file gives it ("M9 : 90/0", "M9.PIN : 90/251",
# "M9.LABEL : 90/2", "DIEAREA : 235/0"), and stores a shape's net under
# the technology's net property name.
def read_layer_map(lyt_path):
    try:
        tree = ElementTree.parse(lyt_path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the technology {lyt_path}: {error}")
    layers = {}
    for layer_map in tree.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            layers[name] = (int(layer), int(datatype))
    property_name = tree.findtext(".//net-property-name")
    if not layers or not property_name:
        raise CheckError(f"{lyt_path} gives no layer map or no net property name")
    if property_name.startswith("#"):
        property_name = int(property_name[1:])
    return layers, property_name


class Gds:
    def __init__(self, path, top_name, layers, net_property, units):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} has no cell {top_name}")
        self.layers = layers
        self.net_property = net_property

        # GDS database units per dump unit, which must be whole
        scale = 1.0 / (units * self.layout.dbu)
        if abs(scale - round(scale)) > 1e-9:
            raise CheckError(f"{path} has a database unit of {self.layout.dbu} um, off the LEF grid")
        self.scale = int(round(scale))

    def index(self, name):
        if name not in self.layers:
            raise CheckError(f"the kit's layer map has no layer {name}")
        return self.layout.find_layer(*self.layers[name])

    def to_dump(self, box):
        if any(value % self.scale for value in (box.left, box.bottom, box.right, box.top)):
            raise CheckError(f"GDS shape {box} is off the LEF grid")
        return db.Box(box.left // self.scale, box.bottom // self.scale,
                      box.right // self.scale, box.top // self.scale)

    def top_shapes(self, name):
        index = self.index(name)
        return [] if index is None else list(self.top.shapes(index).each())

    # Shapes of the top cell on a layer by the net named on them. Via
    # cells are left out, since their metal lies within the stripes.
    def net_regions(self, name):
        regions, unnamed = {}, 0
        for shape in self.top_shapes(name):
            owner = shape.property(self.net_property)
            if shape.is_text():
                continue
            if owner is None:
                unnamed += 1
                continue
            polygon = shape.polygon
            if not polygon.is_box():
                raise CheckError(f"the {owner} shape {polygon} on {name} is not a rectangle")
            regions.setdefault(str(owner), db.Region()).insert(self.to_dump(polygon.bbox()))
        return regions, unnamed


# ------------------------------------------------------------------
# Layout comparison
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines  = []
        self.failed = 0

    def item(self, name, faults, summary):
        if faults:
            self.failed += 1
            self.lines.append(f"LEF READBACK FAIL: {name}: " + "; ".join(faults))
        else:
            self.lines.append(f"LEF READBACK PASS: {name}: {summary}")
        print(self.lines[-1])


def shape_set(shapes, offset=(0, 0)):
    return sorted((layer, box.left + offset[0], box.bottom + offset[1], box.right + offset[0], box.top + offset[1])
                  for layer, box in shapes)


def compare_layout(args, report):
    lef = read_dump(args.lef_dump)
    design = read_dump(args.def_dump)
    layers, net_property = read_layer_map(args.lyt)
    check_layers = args.layers.split()
    units = lef.units
    if design.units != units:
        raise CheckError(f"the LEF dump is in {units} units a micron, the DEF dump in {design.units}")
    if lef.kind != "BLOCK":
        raise CheckError(f"{args.lef_dump} is a {lef.kind} macro, not a BLOCK")
    for layer in check_layers:
        if layer not in lef.spacing:
            raise CheckError(f"{layer} is not a routing layer of the technology")

    # Pin and obstruction coordinates of the LEF count from the die's
    # lower left corner, which the macro's origin stands for.
    die = design.outline
    offset = (die.left, die.bottom)
    gds = Gds(args.gds, args.top, layers, net_property, units)

    # outline
    faults = []
    size = (lef.outline.width(), lef.outline.height())
    if lef.outline.left != 0 or lef.outline.bottom != 0:
        faults.append(f"the LEF origin is {-lef.outline.left} {-lef.outline.bottom}, not 0 0")
    if size != (die.width(), die.height()):
        faults.append(f"the LEF size {box_text(lef.outline, units)} differs from the DEF die {box_text(die, units)}")
    die_boxes = [gds.to_dump(shape.bbox()) for shape in gds.top_shapes("DIEAREA")]
    if die_boxes != [die]:
        faults.append(f"the GDS die area {' '.join(box_text(box, units) for box in die_boxes) or 'is missing'}, "
                      f"the DEF's is {box_text(die, units)}")
    extent = gds.to_dump(gds.top.bbox())
    if not die.contains(extent.p1) or not die.contains(extent.p2):
        faults.append(f"the GDS top cell spans {box_text(extent, units)}, beyond the die")
    report.item("outline", faults, f"{size[0] / units:g} x {size[1] / units:g} um in LEF, DEF and GDS")

    # signal pins against the DEF
    lef_signals = {name: pin for name, pin in lef.pins.items() if pin.use not in SUPPLY}
    def_signals = {name: pin for name, pin in design.pins.items() if pin.use not in SUPPLY}
    faults = []
    missing = set(def_signals) - set(lef_signals)
    extra = set(lef_signals) - set(def_signals)
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the LEF ({examples(missing)})")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF ({examples(extra)})")
    common = set(def_signals) & set(lef_signals)
    turned = {name for name in common if lef_signals[name].direction != def_signals[name].direction
              or lef_signals[name].use != def_signals[name].use}
    if turned:
        faults.append(f"{len(turned)} pins differ in direction or use ({examples(turned)})")
    unplaced = {name for name in def_signals if not def_signals[name].placement
                or set(def_signals[name].placement) & {"NONE", "UNPLACED"}}
    if unplaced:
        faults.append(f"{len(unplaced)} DEF pins are not placed ({examples(unplaced)})")
    report.item("signal pins", faults, f"{len(common)} pins, names, directions and use as in the DEF")

    faults = []
    moved = {name for name in common
             if shape_set(lef_signals[name].shapes, offset) != shape_set(def_signals[name].shapes)}
    if moved:
        first = sorted(moved)[0]
        faults.append(f"{len(moved)} pins differ in layer or shape ({examples(moved)}); {first} is "
                      f"{shape_set(lef_signals[first].shapes, offset)} in the LEF, "
                      f"{shape_set(def_signals[first].shapes)} in the DEF")
    shapeless = {name for name in common if not lef_signals[name].shapes}
    if shapeless:
        faults.append(f"{len(shapeless)} pins have no shape ({examples(shapeless)})")
    report.item("signal pin shapes", faults,
                f"{sum(len(pin.shapes) for pin in lef_signals.values())} shapes on layer and position as in the DEF")

    # pins against the GDS pin shapes and labels of the top cell
    faults = []
    signal_layers = sorted({layer for pin in lef_signals.values() for layer, _ in pin.shapes})
    gds_boxes, labels = {}, {}
    for name in layers:
        if not name.endswith(".PIN"):
            continue
        layer = name[:-len(".PIN")]
        gds_boxes[layer] = {gds.to_dump(shape.bbox()) for shape in gds.top_shapes(name) if not shape.is_text()}
        for shape in gds.top_shapes(f"{layer}.LABEL") if f"{layer}.LABEL" in layers else []:
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))
    absent, unnamed = set(), set()
    for name, pin in lef_signals.items():
        boxes = [(layer, box.moved(db.Vector(*offset))) for layer, box in pin.shapes]
        if any(box not in gds_boxes.get(layer, ()) for layer, box in boxes):
            absent.add(name)
        elif not any(layer == label_layer and (box * gds.scale).contains(db.Point(x, y))
                     for layer, box in boxes for label_layer, x, y in labels.get(name, [])):
            unnamed.add(name)
    if absent:
        faults.append(f"{len(absent)} pins have no equal pin shape in the GDS ({examples(absent)})")
    if unnamed:
        faults.append(f"{len(unnamed)} pins carry no label of their name in the GDS ({examples(unnamed)})")
    lef_boxes = {(layer, box.moved(db.Vector(*offset))) for pin in lef.pins.values() for layer, box in pin.shapes}
    stray = {f"{layer} {box_text(box, units)}" for layer, boxes in gds_boxes.items() for box in boxes
             if (layer, box) not in lef_boxes}
    if stray:
        faults.append(f"{len(stray)} GDS pin shapes belong to no LEF pin ({examples(stray)})")
    report.item("signal pins in the GDS", faults,
                f"every pin shape on {' '.join(signal_layers)} with its name, no other pin shape in the top cell")

    # supply pins against the DEF, its stripes and the GDS
    def_supplies = {name: pin for name, pin in design.pins.items() if pin.use in SUPPLY}
    lef_supplies = {name: pin for name, pin in lef.pins.items() if pin.use in SUPPLY}
    faults = []
    if not def_supplies:
        faults.append("the DEF has no supply pin")
    nets, unnamed = gds.net_regions(args.supply_layer)
    if unnamed:
        faults.append(f"{unnamed} GDS shapes of the top cell on {args.supply_layer} carry no net name")
    for name in sorted(set(def_supplies) | set(lef_supplies)):
        if name not in lef_supplies:
            faults.append(f"no LEF pin {name}")
            continue
        if name not in def_supplies:
            faults.append(f"LEF pin {name} is no supply pin of the DEF")
            continue
        lef_pin, def_pin = lef_supplies[name], def_supplies[name]
        if (lef_pin.use, lef_pin.direction) != (def_pin.use, def_pin.direction):
            faults.append(f"{name} is {lef_pin.direction} {lef_pin.use} in the LEF, "
                          f"{def_pin.direction} {def_pin.use} in the DEF")
        off_layer = {layer for layer, _ in lef_pin.shapes if layer != args.supply_layer}
        if off_layer or not lef_pin.shapes:
            faults.append(f"{name} has shapes on {' '.join(sorted(off_layer)) or 'no layer'}, "
                          f"not {args.supply_layer} alone")
        if shape_set(lef_pin.shapes, offset) != shape_set(def_pin.shapes):
            faults.append(f"{name} has {len(lef_pin.shapes)} shapes in the LEF and {len(def_pin.shapes)} "
                          f"in the DEF, not the same")

        # The GDS stripes of a net are its shapes on the drawing layer that
        # carry the net's name, merged. The DEF's stripes are its special
        # wires on the same layer.
        lef_region = db.Region([box.moved(db.Vector(*offset)) for layer, box in lef_pin.shapes
                                if layer == args.supply_layer])
        stripes = nets.get(name, db.Region())
        difference = lef_region ^ stripes
        if stripes.is_empty():
            faults.append(f"the GDS has no {name} stripe on {args.supply_layer}")
        elif not difference.is_empty():
            faults.append(f"{name} on {args.supply_layer} differs from the GDS stripes over "
                          f"{difference.area() / units ** 2:g} um2, first at "
                          f"{box_text(sorted(difference.each(), key=lambda p: (p.bbox().left, p.bbox().bottom))[0].bbox(), units)}")
        def_region = db.Region([box for net, layer, box in design.stripes
                                if net == name and layer == args.supply_layer])
        if not (lef_region ^ def_region).is_empty():
            faults.append(f"{name} on {args.supply_layer} differs from the DEF's special wires")
    counts = ", ".join(f"{name} {len(pin.shapes)}" for name, pin in sorted(lef_supplies.items()))
    report.item("supply pins", faults,
                f"{counts} stripes on {args.supply_layer}, use, direction and shapes as in the DEF and the GDS")

    # Pin access is a pin shape grown by its layer's minimum spacing from
    # the technology LEF and clipped to the outline. On every layer the
    # obstructions and the access regions together cover the outline, and
    # no obstruction overlaps an access region.
    outline = db.Region(lef.outline)
    for layer in check_layers:
        grow = lef.spacing[layer]
        access = db.Region()
        owners = []
        for name, pin in lef.pins.items():
            for pin_layer, box in pin.shapes:
                if pin_layer == layer:
                    region = db.Region(box.enlarged(grow, grow)) & outline
                    access.insert(region)
                    owners.append((name, region))
        blocked = db.Region([box for obs_layer, box in lef.obs if obs_layer == layer])
        faults = []
        if blocked.is_empty():
            faults.append("no obstruction")
        open_area = outline - blocked - access
        if not open_area.is_empty():
            hole = min(open_area.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)).bbox()
            faults.append(f"{open_area.area() / units ** 2:g} um2 of the outline is neither blocked nor pin access, "
                          f"first at {box_text(hole, units)}")
        outside = blocked - outline
        if not outside.is_empty():
            faults.append(f"obstructions reach {outside.area() / units ** 2:g} um2 beyond the outline")
        overlap = blocked & access
        if not overlap.is_empty():
            covered = {name for name, region in owners if not (region & blocked).is_empty()}
            faults.append(f"obstructions overlap the access of {len(covered)} pins ({examples(covered)})")
        report.item(f"{layer} obstructions", faults,
                    f"{blocked.count()} rectangles and {len(owners)} pin access regions cover the outline, no overlap")


# ------------------------------------------------------------------
# Rev B against rev A
# ------------------------------------------------------------------

def compare_revisions(args, report):
    dumps = []
    for path in (args.rev_a, args.rev_b):
        try:
            dumps.append(open(path).read().splitlines())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        read_dump(path)
    rev_a, rev_b = dumps
    faults = []
    if rev_a != rev_b:
        only_a = sorted(set(rev_a) - set(rev_b))
        only_b = sorted(set(rev_b) - set(rev_a))
        faults.append(f"{len(only_a)} lines of rev A's dump are not in rev B's ({examples(only_a)}), "
                      f"{len(only_b)} of rev B's not in rev A's ({examples(only_b)})")
    report.item("rev B against rev A", faults, f"outline, {sum(line.startswith('pin ') for line in rev_a)} pins "
                f"and {sum(line.startswith('obs ') for line in rev_a)} obstructions equal")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    layout = modes.add_parser("layout")
    layout.add_argument("--lef-dump", required=True)
    layout.add_argument("--def-dump", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--lyt", required=True)
    layout.add_argument("--top", required=True)
    layout.add_argument("--layers", required=True)
    layout.add_argument("--supply-layer", required=True)
    layout.add_argument("--report")
    same = modes.add_parser("same")
    same.add_argument("--rev-a", required=True)
    same.add_argument("--rev-b", required=True)
    same.add_argument("--report")
    args = parser.parse_args()

    report = Report()
    try:
        if args.mode == "layout":
            compare_layout(args, report)
        else:
            compare_revisions(args, report)
    except CheckError as error:
        report.failed += 1
        report.lines.append(f"LEF READBACK FAIL: {error}")
        print(report.lines[-1])

    items = len(report.lines)
    summary = (f"LEF READBACK {'FAIL' if report.failed else 'PASS'}: "
               f"{items - report.failed} of {items} items pass")
    print(summary)
    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(report.lines + [summary]) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

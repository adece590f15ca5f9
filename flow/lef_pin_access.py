#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_pin_access.py
# Pin access cut out of an abstract's blockage
# ------------------------------------------------------------------

# lef_pin_access.py --access FILE BLOCKED.lef OUT.lef
#
# The access file is written by the layout script from the database:
#   units DBU
#   layer NAME MIN_SPACING

import argparse
import sys

import klayout.db as db


class AccessError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_access(path):
    units, spacing = None, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AccessError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "layer" and len(fields) == 3:
                spacing[fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise AccessError(f"{path}:{number}: cannot read '{line}'")
    if not units or not spacing:
        raise AccessError(f"{path} gives no units or no routing layer")
    return units, spacing


def to_dbu(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise AccessError(f"{where}: {text} is off the database grid")
    return int(round(value))


def read_blocked(path, units):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AccessError(f"{path}: {error}")
    macro = size = None
    pins = {}
    obstructions = []
    section = pin = layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        where = f"{path}:{number + 1}"
        if not fields:
            continue
        if fields[0] == "MACRO":
            if macro:
                raise AccessError(f"{path} holds more than one macro")
            macro = fields[1]
        elif fields[0] == "ORIGIN" and (float(fields[1]), float(fields[2])) != (0.0, 0.0):
            raise AccessError(f"{where}: an origin other than 0 0 is not handled")
        elif fields[0] == "SIZE":
            size = (to_dbu(fields[1], units, where), to_dbu(fields[3], units, where))
        elif fields[0] == "PIN":
            section, pin, layer = "pin", fields[1], None
            pins[pin] = []
        elif fields[0] == "OBS":
            section, layer, obs_start = "obs", None, number
        elif fields[0] == "END" and section == "pin" and len(fields) == 2 and fields[1] == pin:
            section = None
        elif fields[0] == "END" and section == "obs" and len(fields) == 1:
            section, obs_end = None, number
        elif fields[0] == "LAYER" and section in ("pin", "obs"):
            layer = fields[1]
        elif fields[0] == "RECT" and section in ("pin", "obs"):
            if layer is None or len(fields) != 5:
                raise AccessError(f"{where}: cannot read '{line.strip()}'")
            box = db.Box(*(to_dbu(value, units, where) for value in fields[1:5]))
            if section == "pin":
                pins[pin].append((layer, box))
            else:
                obstructions.append((layer, box))
        elif fields[0] in ("POLYGON", "PATH", "VIA") and section in ("pin", "obs"):
            raise AccessError(f"{where}: {fields[0]} shapes are not handled")
    if not macro or not size:
        raise AccessError(f"{path} holds no macro with a SIZE")
    if obs_start is None or obs_end is None:
        raise AccessError(f"{path} has no OBS section")
    return lines, size, pins, obstructions, obs_start, obs_end


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def microns(value, units):
    whole, part = divmod(value, units)
    digits = len(str(units)) - 1
    return f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")


def rect_line(box, units, indent):
    values = " ".join(microns(v, units) for v in (box.left, box.bottom, box.right, box.top))
    return f"{indent}RECT  {values} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--access", required=True)
    parser.add_argument("blocked")
    parser.add_argument("output")
    args = parser.parse_args()

    units, spacing = read_access(args.access)
    lines, size, pins, obstructions, obs_start, obs_end = read_blocked(args.blocked, units)
    outline = db.Box(0, 0, size[0], size[1])

    # Every pin shape grown by its layer's minimum spacing and clipped to
    # the outline is taken out of the obstructions, so that a router can
    # reach each pin from outside the block.
    access = {}
    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer not in spacing:
                raise AccessError(f"pin {name} is on {layer}, not a routing layer")
            grown = box.enlarged(spacing[layer], spacing[layer]) & outline
            access.setdefault(layer, db.Region()).insert(grown)

    blocked = {}
    order = []
    for layer, box in obstructions:
        if layer not in blocked:
            blocked[layer] = db.Region()
            order.append(layer)
        blocked[layer].insert(box)

    obs = ["  OBS"]
    for layer in order:
        region = blocked[layer].merged()
        if layer in access:
            region = region - access[layer]
        boxes = []
        for polygon in region.each():
            for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                if not part.is_box():
                    raise AccessError(f"the obstruction on {layer} is not rectilinear")
                boxes.append(part.bbox())
        boxes.sort(key=lambda box: (box.bottom, box.left))
        obs.append(f"    LAYER {layer} ;")
        obs += [rect_line(box, units, "     ") for box in boxes]
    obs.append("  END")

    missing = sorted(set(access) - set(order))
    if missing:
        raise AccessError(f"{args.blocked} has no obstruction on the pin layers {' '.join(missing)}")

    result = lines[:obs_start] + obs + lines[obs_end + 1:]
    with open(args.output, "w") as output:
        output.write("\n".join(result) + "\n")
    print(f"lef_pin_access: {args.output}, pin access cut on {' '.join(sorted(access))}")


if __name__ == "__main__":
    try:
        main()
    except AccessError as error:
        print(f"lef_pin_access: {error}", file=sys.stderr)
        sys.exit(1)

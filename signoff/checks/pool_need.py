#!/usr/bin/env python3
# ------------------------------------------------------------------
# pool_need.py
# Spares beside the arbiter against the rev-B patch's need
# ------------------------------------------------------------------

"""Count the spare cells of each master that stand within a square box
around the anchor register of a placed rev-A DEF, and compare each count
with a factor times the number of that master that a rev-B patch wires.

The anchor, the box's half-width and the spare name prefix come from the
level's settings file (spare_anchor, spare_reach) or from the options.
The patch is the patcher's JSON report; each entry of its "cells" list
names the master that it wires. The check fails where any master that
the patch uses has fewer spares in the box than the factor times its
need, and where a file, the anchor or the patch's cell list is missing.

usage: pool_need.py --def A.def --patch patch.json --settings S.tcl [--factor 2] [--report R]
"""

import argparse
import collections
import json
import re
import sys


def fail(report, message):
    text = "POOL NEED FAIL: " + message
    print(text)
    if report:
        with open(report, "w") as out:
            out.write(text + "\n")
    sys.exit(1)


def setting(path, name):
    for line in open(path):
        match = re.match(r"\s*set\s+" + re.escape(name) + r"\s+(\S+)\s*$", line)
        if match:
            return match.group(1)
    return None


def components(path):
    """Name, master and lower left corner in um of every placed component."""
    units = None
    found = []
    section = False
    pending = ""
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not section:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
        pending = ""
        if match:
            found.append((match.group(1).replace("\\", ""), match.group(2),
                          int(match.group(3)), int(match.group(4))))
    if units is None:
        return None
    return [(name, master, x / units, y / units) for name, master, x, y in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--anchor")
    parser.add_argument("--reach", type=float)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    anchor, reach = arguments.anchor, arguments.reach
    if arguments.settings:
        try:
            anchor = anchor or setting(arguments.settings, "spare_anchor")
            if reach is None and setting(arguments.settings, "spare_reach") is not None:
                reach = float(setting(arguments.settings, "spare_reach"))
        except (OSError, ValueError) as error:
            fail(arguments.report, f"settings {arguments.settings}: {error}")
    if not anchor or reach is None:
        fail(arguments.report, "no anchor or reach given")

    try:
        patch = json.load(open(arguments.patch))
        placed = components(arguments.def_file)
    except (OSError, ValueError) as error:
        fail(arguments.report, str(error))
    if placed is None:
        fail(arguments.report, f"{arguments.def_file}: no UNITS DISTANCE MICRONS line")
    cells = patch.get("cells")
    if not isinstance(cells, list) or not cells:
        fail(arguments.report, f"{arguments.patch}: no cells wired by the patch")
    if any("master" not in cell for cell in cells):
        fail(arguments.report, f"{arguments.patch}: a patch cell without a master")

    anchors = [entry for entry in placed if entry[0] == anchor or entry[0].startswith(anchor + "$")]
    if len(anchors) != 1:
        fail(arguments.report, f"{len(anchors)} components match the anchor {anchor}")
    _, _, ax, ay = anchors[0]

    need = collections.Counter(cell["master"] for cell in cells)
    near = collections.Counter()
    far = collections.Counter()
    for name, master, x, y in placed:
        if not name.startswith(arguments.prefix):
            continue
        if abs(x - ax) <= reach and abs(y - ay) <= reach:
            near[master] += 1
        else:
            far[master] += 1

    lines = [f"pool need: anchor {anchors[0][0]} at ({ax:.3f}, {ay:.3f}) um, box of +-{reach:g} um, "
             f"factor {arguments.factor:g}",
             f"{'master':<24} {'need':>5} {'beside':>7} {'elsewhere':>10}  result"]
    short = []
    for master in sorted(set(need) | set(near) | set(far)):
        wanted = arguments.factor * need[master]
        ok = near[master] >= wanted
        if need[master] and not ok:
            short.append(f"{master} {near[master]} beside for a need of {need[master]}")
        lines.append(f"{master:<24} {need[master]:>5} {near[master]:>7} {far[master]:>10}  "
                     + ("-" if not need[master] else "met" if ok else f"short of {wanted:g}"))
    lines.append(f"patch cells {sum(need.values())}, spares beside {sum(near.values())}, elsewhere {sum(far.values())}")
    lines.append("POOL NEED FAIL: " + "; ".join(short) if short else "POOL NEED PASS")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text + "\n")
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()

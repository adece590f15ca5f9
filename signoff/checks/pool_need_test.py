#!/usr/bin/env python3
# ------------------------------------------------------------------
# pool_need_test.py
# Inputs for the self-test of pool_need.py
# ------------------------------------------------------------------

"""Write small DEF and patch report pairs into FOLDER, one per case:

met       four INVx1 spares beside the anchor for a need of two
short     three beside for a need of two
far       four spares, two of them 20 um away, for a need of two
noanchor  no component named as the anchor
nocells   a patch report without its cell list
"""

import json
import os
import sys


def write_def(path, anchor, spares):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(spares) + (1 if anchor else 0)} ;"]
    if anchor:
        lines.append(f"    - {anchor} SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;")
    for index, (master, x, y) in enumerate(spares):
        lines.append(f"    - spare_{master}_{index} {master}")
        lines.append(f"      + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_patch(path, count, with_cells=True):
    report = {"gates_added": count}
    if with_cells:
        report["cells"] = [{"name": f"eco_{n}", "master": "INVx1_ASAP7_75t_L"} for n in range(count)]
    with open(path, "w") as out:
        json.dump(report, out)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    near = [("INVx1_ASAP7_75t_L", 52.0 + i, 48.0) for i in range(4)]
    cases = {
        "met": ("u_arb.first$_DFF_P_", near, 2, True),
        "short": ("u_arb.first$_DFF_P_", near[:3], 2, True),
        "far": ("u_arb.first$_DFF_P_", near[:2] + [("INVx1_ASAP7_75t_L", 70.0, 50.0)] * 2, 2, True),
        "noanchor": (None, near, 2, True),
        "nocells": ("u_arb.first$_DFF_P_", near, 2, False),
    }
    for name, (anchor, spares, need, with_cells) in cases.items():
        write_def(os.path.join(folder, name + ".def"), anchor, spares)
        write_patch(os.path.join(folder, name + ".json"), need, with_cells)


if __name__ == "__main__":
    main()

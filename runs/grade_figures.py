#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_figures.py
# Both grades and both revisions of a release build side by side
# ------------------------------------------------------------------

"""Tables of the release notes for a build signed off at two grades.

    python3 runs/grade_figures.py --build BUILD [--before BUILD_1_2]

BUILD holds signoff/NAME/report.json of the eight configurations
(tdq_slice, sumbing_tdq, tdq_slice_revb, sumbing_tdq_revb, each also
with _1100) and flow/LEVEL/10_final.v of both revisions. The first table
gives each configuration's verdict, period, worst setup and hold slack,
power and IR drop; the second each level's placed cells by kind and its
SLVT share, from the routed netlist. With --before, the second table
gives that build's counts too (release 1.2 has only the 1.0 GHz runs).

Cell kinds, by instance name in the routed netlist: spare and tie cells
(spare_), hold cells (HB masters and the names given by hold repair and
the top's flat hold recovery: hold, flathold), and speed cells, the
buffers that setup repair inserts (rebuffer). A missing file or figure
ends the script with an error.
"""

import argparse
import json
import os
import re
import sys

CONFIGS = ["tdq_slice", "tdq_slice_1100", "sumbing_tdq", "sumbing_tdq_1100",
           "tdq_slice_revb", "tdq_slice_revb_1100", "sumbing_tdq_revb", "sumbing_tdq_revb_1100"]
LEVELS = [("slice, rev A", "tdq_slice"), ("top, rev A", "sumbing_tdq"),
          ("slice, rev B", "tdq_slice_revb"), ("top, rev B", "sumbing_tdq_revb")]
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_([A-Z]+))\s+\\?(\S+)\s*\(")


def report(build, name):
    path = os.path.join(build, "signoff", name, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"grade_figures.py: missing {path}")
    data = json.load(open(path))
    figures = data.get("figures") or {}
    for key in ("period_ns", "setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "placed_cells"):
        if key not in figures:
            raise SystemExit(f"grade_figures.py: {path} has no figure {key}")
    return data


def cells(path):
    if not os.path.isfile(path):
        raise SystemExit(f"grade_figures.py: missing {path}")
    counts = {"placed": 0, "spare": 0, "hold": 0, "speed": 0, "slvt": 0}
    for line in open(path):
        match = CELL.match(line)
        if not match:
            continue
        master, vt, name = match.groups()
        counts["placed"] += 1
        counts["slvt"] += vt == "SL"
        if name.startswith("spare_"):
            counts["spare"] += 1
        elif master.startswith("HB") or name.startswith(("hold", "flathold")):
            counts["hold"] += 1
        elif name.startswith("rebuffer"):
            counts["speed"] += 1
    if counts["placed"] == 0:
        raise SystemExit(f"grade_figures.py: no standard cell in {path}")
    return counts


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                             for i, (c, w) in enumerate(zip(row, widths))))
    out.append(rule)
    return "\n".join(out)


def level_dir(build, level):
    return os.path.join(build, "flow", level, "10_final.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True)
    parser.add_argument("--before")
    arguments = parser.parse_args()

    rows = []
    for name in CONFIGS:
        data = report(arguments.build, name)
        f = data["figures"]
        rows.append([name, data.get("verdict", "?"), f"{f['period_ns']:.3f}",
                     f"{1000 * f['setup_slack_ns']:+.1f}", f"{1000 * f['hold_slack_ns']:+.1f}",
                     f"{f['power_mw']:.2f}", f"{f['ir_drop_pct']:.2f}"])
    print(table(["Configuration", "Verdict", "Period (ns)", "Setup (ps)", "Hold (ps)", "Power (mW)", "IR (%)"], rows))
    print()

    rows = []
    for label, level in LEVELS:
        now = cells(level_dir(arguments.build, level))
        row = [label]
        if arguments.before:
            was = cells(level_dir(arguments.before, level))
            row += [was["placed"], now["placed"], was["spare"], now["spare"], was["hold"], now["hold"],
                    was["speed"], now["speed"], f"{100 * was['slvt'] / was['placed']:.2f}",
                    f"{100 * now['slvt'] / now['placed']:.2f}"]
        else:
            row += [now["placed"], now["spare"], now["hold"], now["speed"],
                    f"{100 * now['slvt'] / now['placed']:.2f}"]
        rows.append(row)
    if arguments.before:
        header = ["Level", "Placed 1.2", "Placed 1.3", "Spare 1.2", "Spare 1.3", "Hold 1.2", "Hold 1.3",
                  "Speed 1.2", "Speed 1.3", "SLVT % 1.2", "SLVT % 1.3"]
    else:
        header = ["Level", "Placed", "Spare and tie", "Hold", "Speed", "SLVT %"]
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())

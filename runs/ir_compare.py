#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_compare.py
# Static drop of two sign-off runs of one level, side by side
# ------------------------------------------------------------------

"""Compare the static IR drop of two sign-off runs of the same level.

For each run folder (a sign-off output folder with ir/ and layout/) it
reads the drop summary of each rail's log, the worst nodes of the
rail's voltage table, each instance's power from the analysis script
and the placed instances of the sign-off's DEF. It prints, for each
run, the worst node of each rail and, around the worst node of either
run, the cells and power within a window, and the power of the cells in
the two rows that share the worst node's rail within a stretch to its
right. It also compares the two runs' special nets (the power grid).

usage: ir_compare.py RUN_A RUN_B [--window 10] [--stretch 5]
"""

import argparse
import csv
import hashlib
import os
import re
import sys

SUMMARY = re.compile(r"^(Worstcase IR drop|Average IR drop|Percentage drop|Average current)\s*:\s*(\S+)")
WATTS = re.compile(r"set ::so::watts \[list (.*?)\]\n", re.S)
WORD = re.compile(r'"((?:[^"\\]|\\.)*)"')
ROW = 0.27


def need(path):
    if not os.path.exists(path):
        sys.exit(f"ir_compare: missing {path}")
    return path


def summary(run, rail):
    found = {}
    for line in open(need(os.path.join(run, "ir", rail + ".log"))):
        match = SUMMARY.match(line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if len(found) != 4:
        sys.exit(f"ir_compare: {run}/ir/{rail}.log lacks a summary line")
    return found


def worst(run, rail):
    rows = csv.DictReader(open(need(os.path.join(run, "ir", rail + ".voltage.csv"))))
    pick = min if rail == "VDD" else max
    best = pick(rows, key=lambda row: float(row["Voltage"]))
    return float(best["X location"]), float(best["Y location"]), float(best["Voltage"]), best["Instance"]


def watts(run):
    text = open(need(os.path.join(run, "ir", "VDD.tcl"))).read()
    match = WATTS.search(text)
    if not match:
        sys.exit(f"ir_compare: {run}/ir/VDD.tcl has no instance power list")
    words = [w.replace("\\", "") for w in WORD.findall(match.group(1))]
    return {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}


def placed(run):
    units, section, places, grid = None, None, {}, hashlib.sha256()
    for line in open(need(os.path.join(run, "layout", "final.def"))):
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "SPECIALNETS":
            grid.update(line.encode())
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not units or not places:
        sys.exit(f"ir_compare: {run}/layout/final.def has no units or components")
    return {k: (m, x / units, y / units) for k, (m, x, y) in places.items()}, grid.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs=2)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--stretch", type=float, default=5.0)
    arguments = parser.parse_args()

    data = {}
    for run in arguments.runs:
        places, grid = placed(run)
        data[run] = (places, watts(run), grid)
        print(f"run {run}: power grid digest {grid}, {len(places)} components")
        for rail in ("VDD", "VSS"):
            s = summary(run, rail)
            x, y, v, inst = worst(run, rail)
            print(f"  {rail}: worst {s['Worstcase IR drop'] * 1e3:.2f} mV ({s['Percentage drop']:.2f}%), "
                  f"average {s['Average IR drop'] * 1e3:.3f} mV, at ({x:.3f}, {y:.3f}) {inst}")
    points = {}
    for run in arguments.runs:
        for rail in ("VDD", "VSS"):
            x, y, _, _ = worst(run, rail)
            points[(round(x, 3), round(y, 3))] = f"{rail} worst of {os.path.basename(run.rstrip('/'))}"
    for (px, py), label in sorted(points.items()):
        print(f"around ({px}, {py}), {label}:")
        for run in arguments.runs:
            places, power, _ = data[run]
            w = arguments.window
            box = [k for k, (m, x, y) in places.items() if abs(x - px) <= w and abs(y - py) <= w]
            rail = [k for k, (m, x, y) in places.items()
                    if (abs(y - py) < 0.01 or abs(y + ROW - py) < 0.01) and px - 0.1 <= x <= px + arguments.stretch]
            print(f"  {run}: window +-{w:g} um {len(box)} cells {sum(power.get(k, 0) for k in box) * 1e3:.3f} mW; "
                  f"rail rows within {arguments.stretch:g} um {len(rail)} cells "
                  f"{sum(power.get(k, 0) for k in rail) * 1e6:.2f} uW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Gap run: failing endpoints of sign-off timing runs, grouped by path class.

    python3 runs/gap_run.py --run NAME=OUT_DIR:LEVEL [--run ...] \
        [--macro-lib SLICE_SLOW_LIB] --work DIR > table.rst

Each OUT_DIR is a sign-off run with timing/MODE/CORNER/sta.tsv (its
timing items). Every endpoint whose setup or hold slack is below zero, in
any mode and corner, falls into the first class whose rule matches its
endpoint or startpoint. For the worst endpoint of each class at func/SS,
runs/gap_paths.tcl reports the path again in sta (times in ps) with the clock tree
expanded, and the path is split into logic (cell arcs of the data path,
clock-to-output included), wire (net arcs of the data path) and clock
(launch arrival less capture arrival at the registers' clock pins, so a
late launch or an early capture counts against the path).

The grade's mode variables must be in the environment, as for the SDC.
A run that lacks a timing report, an unread slack line or a path that
sta does not report ends the script with an error.
"""
import argparse
import collections
import os
import re
import subprocess
import sys

# (class, rule on endpoint and startpoint); the first that matches wins
CLASSES = [
    ("rev-B patch", lambda e, s: any(k in x for x in (e, s) for k in
                                     ("u_write_queue.", "store_high", "eco_b_", "spare_"))),
    ("SRAM enables and clock gates", lambda e, s: re.search(r"/(ENA|SE|ce_in|we_in)$", e) is not None),
    ("accumulation", lambda e, s: any(x.startswith("u_combine.") and
                                      not x.startswith("u_combine.u_buffer.") for x in (e, s))
                     or any(re.search(r"u_slice\d\.u_combine\.(g_adder|g_beat|product|input_data)", x) for x in (e, s))),
    ("egress read", lambda e, s: re.match(r"egr\d_(data|entry|push)", e) is not None
                    or "g_egress" in e or "g_egress" in s or "u_egress" in e or "u_egress" in s
                    or "u_output" in e or "u_output" in s),
    ("exponent round trip", lambda e, s: any(k in x for x in (e, s) for k in ("exp_", "scale_", "u_exp_reduce"))),
    ("descriptor", lambda e, s: any(k in x for x in (e, s) for k in ("desc_", "u_descriptor"))),
    ("combine distribution", lambda e, s: any(k in x for x in (e, s) for k in ("u_combine_dist",))),
    ("port paths", lambda e, s: "/" not in e or "/" not in s),
    ("the rest", lambda e, s: True),
]
CLASS_NAMES = [name for name, _ in CLASSES]


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    raise AssertionError("no class")


def read_slacks(out):
    """(mode, corner, check, slack ns, end, start) of every failing endpoint."""
    root = os.path.join(out, "timing")
    if not os.path.isdir(root):
        raise SystemExit(f"gap_run.py: {out} holds no timing reports")
    rows, read = [], 0
    for mode in sorted(os.listdir(root)):
        for corner in sorted(os.listdir(os.path.join(root, mode))):
            path = os.path.join(root, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"gap_run.py: missing {path}")
            read += 1
            for line in open(path):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise SystemExit(f"gap_run.py: unread slack line in {path}: {line.strip()}")
                _, side, check, _, slack, end, start = fields
                slack = float(slack)
                if slack < 0:
                    rows.append((mode, corner, check, slack, end, start))
    if read == 0:
        raise SystemExit(f"gap_run.py: {out} holds no mode and corner")
    return rows


def pin_owner(name):
    return name.rsplit("/", 1)[0] if "/" in name else None


POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def split_path(text):
    """Logic, wire and clock of one full_clock_expanded path, in ps."""
    lines = text.split("\n")
    try:
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        startpoint = next(l.split()[1] for l in lines if l.startswith("Startpoint:"))
        endpoint = next(l.split()[1] for l in lines if l.startswith("Endpoint:"))
    except StopIteration:
        raise SystemExit("gap_run.py: sta reported no path:\n" + text)
    points = []
    for line in lines[:arrival_at]:
        m = POINT.match(line)
        if m:
            points.append((float(m.group(1)), float(m.group(2)), m.group(4), m.group(5) or ""))
    clock_pins = re.compile(r"/(CLK|clk)$")
    # The launch clock reaches the startpoint's clock pin, or the data
    # enters at an input port; the data path follows.
    try:
        if "/" in startpoint or startpoint.startswith("u_"):
            start = next(i for i, p in enumerate(points)
                         if clock_pins.search(p[2]) and pin_owner(p[2]) == startpoint)
            launch = points[start][1]
        else:
            start = next(i for i, p in enumerate(points) if p[2] == startpoint)
            launch = None
    except StopIteration:
        raise SystemExit(f"gap_run.py: no launch point of {startpoint} in:\n" + text)
    data = points[start + 1:]
    logic = wire = 0.0
    for i, (increment, _, name, cell) in enumerate(data):
        nxt = data[i + 1][2] if i + 1 < len(data) else None
        owner = pin_owner(name)
        is_input = nxt is None or (owner is not None and pin_owner(nxt) == owner)
        if is_input:
            wire += increment
        else:
            logic += increment
    # The capture clock reaches the endpoint's own clock pin.
    capture = period = None
    for line in lines[arrival_at + 1:]:
        m = POINT.match(line)
        if m and clock_pins.search(m.group(4)) and pin_owner(m.group(4)) == endpoint.split(" ")[0]:
            capture = float(m.group(2))
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge and period is None:
            period = float(edge.group(2))
    slack_match = re.search(r"(-?[\d.]+)\s+slack", text)
    slack = float(slack_match.group(1)) if slack_match else None
    clock = None
    if capture is not None and period is not None and launch is not None:
        clock = launch - (capture - period)
    levels = sum(1 for i, p in enumerate(data) if pin_owner(p[2]) and
                 not (i + 1 >= len(data) or pin_owner(data[i + 1][2]) == pin_owner(p[2])))
    return {"logic": logic, "wire": wire, "clock": clock, "launch": launch, "slack": slack, "levels": levels}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", required=True, help="NAME=OUT_DIR:LEVEL")
    parser.add_argument("--macro-lib", help="the slice's slow view, for a top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--paths", type=int, default=3, help="path lines kept of each worst path")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    for run in arguments.run:
        name, rest = run.split("=", 1)
        out, level = rest.rsplit(":", 1)
        rows = read_slacks(out)
        groups = collections.OrderedDict((c, []) for c in CLASS_NAMES)
        for row in rows:
            groups[classify(row[4], row[5])].append(row)
        print(f"{name} ({level}, {out})")
        print()
        print("=============================  =====  ==========  ==========  =======  =====  =====  ======  ================================")
        print("Class                          Ends   Worst ps    Total ps    Logic    Wire   Clock  Levels  Worst end (func, SS)")
        print("=============================  =====  ==========  ==========  =======  =====  =====  ======  ================================")
        worst_ends = {}
        for cls, members in groups.items():
            if not members:
                continue
            # an endpoint counts once, at its worst mode and corner
            by_end = {}
            for mode, corner, check, slack, end, start in members:
                if end not in by_end or slack < by_end[end][0]:
                    by_end[end] = (slack, mode, corner, check, start)
            func_ss = [(s, e) for (m, c, k, s, e, st) in members if m == "func" and c == "SS" and "setup" in k]
            if func_ss:
                worst_ends[cls] = min(func_ss)[1]
            groups[cls] = (by_end, members)
        split = {}
        if worst_ends:
            ends_file = os.path.join(arguments.work, f"{name}.ends")
            report = os.path.join(arguments.work, f"{name}.paths.rpt")
            with open(ends_file, "w") as handle:
                handle.write("\n".join(worst_ends.values()) + "\n")
            env = dict(os.environ, LEVEL=level, OUT=out, ENDS=ends_file, REPORT=report)
            if level == "sumbing_tdq":
                if not arguments.macro_lib:
                    raise SystemExit("gap_run.py: a top needs --macro-lib")
                env["MACRO_LIB"] = arguments.macro_lib
            result = subprocess.run(["sta", "-exit", "-no_init", "-no_splash", "runs/gap_paths.tcl"],
                                    env=env, capture_output=True, text=True)
            if result.returncode != 0 or "gap paths:" not in result.stdout:
                raise SystemExit(f"gap_run.py: sta failed on {name}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
            text = open(report).read()
            for chunk in text.split("=== end ")[1:]:
                end, body = chunk.split("\n", 1)
                split[end] = (split_path(body), body)
        for cls, value in groups.items():
            if not value:
                continue
            by_end, members = value
            worst = min(v[0] for v in by_end.values()) * 1000
            total = sum(v[0] for v in by_end.values()) * 1000
            end = worst_ends.get(cls)
            if end and end in split:
                parts = split[end][0]
                shown = [parts["logic"], parts["wire"]]
                denominator = parts["logic"] + parts["wire"] + max(parts["clock"] or 0, 0)
                logic = f"{100 * parts['logic'] / denominator:.0f}%"
                wire = f"{100 * parts['wire'] / denominator:.0f}%"
                clock = "n/a" if parts["clock"] is None else f"{parts['clock']:+.0f}"
                levels = str(parts["levels"])
            else:
                logic = wire = clock = levels = "-"
            print(f"{cls:<29}  {len(by_end):>5}  {worst:>10.1f}  {total:>10.1f}  {logic:>7}  {wire:>5}  {clock:>5}  {levels:>6}  {end or '(hold or other mode only)'}")
        print("=============================  =====  ==========  ==========  =======  =====  =====  ======  ================================")
        print()
        print("Logic and wire are shares of the worst path's data delay plus any late launch; clock is the")
        print("launch clock's arrival less the capture clock's, in ps (positive costs the path).")
        print()
        for cls, end in worst_ends.items():
            parts, body = split[end]
            launch = "an input port" if parts["launch"] is None else f"the launch clock at {parts['launch']:.0f} ps"
            print(f"- {cls}: {end}, slack {parts['slack']:.1f} ps, logic {parts['logic']:.0f} ps over "
                  f"{parts['levels']} cells, wire {parts['wire']:.0f} ps, from {launch}")
        print()


if __name__ == "__main__":
    main()

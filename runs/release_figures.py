#!/usr/bin/env python3
# ------------------------------------------------------------------
# release_figures.py
# Figures of two release builds side by side
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re
import sys

RAILS          = ("VDD", "VSS")
STANDARD_CELL  = re.compile(r"_ASAP7_75t_[A-Z]+$")
HOLD_BUFFER    = re.compile(r"^HB\w*_ASAP7_75t_[A-Z]+$")
SPARE_PREFIX   = "spare_"
ACTIVITY_LINE  = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
FEED_DROP_LINE = re.compile(r"^\s*(pass|fail)\s+drop/(\w+):\s+([-+\d.eE]+) %")
INSERTED_LINE  = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
RECOVERY_LINE  = re.compile(r"^hold recovery: removed (\d+), repaired (\d+), hold cells before (\d+) "
                            r"after (\d+), inserted before (\d+) after (\d+)\s*$")
FINAL_READ     = re.compile(r"^read build/flow/\w+/(9_\w+)\.odb\b")

# The report's power adds to the instances' Liberty power the macro power
# of the limits (slice SRAMs) or each slice's own run (top), so the sums
# below must agree with the report to this margin or the files are of
# different runs.
POWER_MARGIN_MW = 0.01

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "placed_cells", "setup_slack_ns", "hold_slack_ns",
                  "ir_drop_pct", "ir_drop_mv", "workload_ns", "period_ns")


class FigureError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise FigureError(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: '{text}' is not a finite number")
    return value


def read_report(path):
    need_file(path)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise FigureError(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise FigureError(f"{path} has no figures")
    problems = []
    values = {}
    for key in REPORT_FIGURES:
        if key not in figures:
            problems.append(f"no figure {key}")
        elif isinstance(figures[key], (int, float)) and not isinstance(figures[key], bool) \
                and math.isfinite(figures[key]):
            values[key] = float(figures[key])
        else:
            problems.append(f"figure {key} is {figures[key]!r}, not a number")

    drops = {}
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        found = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        value = re.match(r"\s*([-+\d.eE]+) %", str(item.get("text", "")))
        if found and value:
            drops[found.group(1)] = number(value.group(1), f"{path} ir {found.group(1)}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        problems.append(f"no IR drop for {', '.join(missing)}")
    if problems:
        raise FigureError(f"{path}: {'; '.join(problems)}")
    values["drops"] = drops
    values["inputs"] = report.get("inputs", {})
    return values


def read_feed_log(path):
    drops = {}
    with open(need_file(path)) as stream:
        for line in stream:
            found = FEED_DROP_LINE.match(line)
            if found:
                drops[found.group(2)] = number(found.group(3), f"{path} drop/{found.group(2)}")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise FigureError(f"{path} gives no drop for {', '.join(missing)}")
    return drops


def read_instances(path):
    need_file(path)
    totals = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    macros = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise FigureError(f"{path}: unexpected header {header}")
        for count, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise FigureError(f"{path} line {count}: {len(fields)} fields, not 6")
            name, cell = fields[0], fields[1]
            values = [number(field, f"{path} line {count}") * 1e3 for field in fields[2:]]
            for key, value in zip(("internal", "switching", "leakage", "total"), values):
                totals[key] += value
            if not STANDARD_CELL.search(cell):
                macros[name] = {"cell": cell, "internal": values[0], "total": values[3]}
    if not macros:
        raise FigureError(f"{path} lists no macro instance")
    return totals, macros


def read_activity(path, pins):
    wanted = set(pins)
    found = {}
    with open(need_file(path)) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise FigureError(f"{path}: cannot read '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (number(match.group(2), f"{path} {name}"),
                               number(match.group(3), f"{path} {name}"))
    missing = sorted(wanted - set(found))
    if missing:
        raise FigureError(f"{path} has no activity for {', '.join(missing)}")
    return found


def liberty_clock_energy(folder, cell, pin="clk"):
    """Mean of the rise and fall internal energy of a macro's clock pin, in pJ."""
    for entry in sorted(os.listdir(folder)):
        if not entry.endswith(".lib"):
            continue
        path = os.path.join(folder, entry)
        with open(path) as stream:
            text = stream.read()
        if not re.match(r"\s*library\s*\(\s*" + re.escape(cell) + r"\s*\)", text):
            continue
        start = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)\s*\{", text)
        if not start:
            raise FigureError(f"{path}: no pin {pin} in {cell}")
        depth, end = 1, start.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start.end():end]
        energies = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            if not table:
                raise FigureError(f"{path}: no {kind} on {cell}/{pin}")
            values = {number(value, f"{path} {kind}") for value in table.group(1).split(",")}
            # A table that varies with slew would need the pin's slew, which the
            # power run does not keep, so it is refused rather than guessed.
            if len(values) != 1:
                raise FigureError(f"{path}: {kind} of {cell}/{pin} depends on slew")
            energies.append(values.pop())
        return sum(energies) / 2
    raise FigureError(f"no Liberty of {cell} in {folder}")


def read_netlist(path):
    cells = 0
    hold = 0
    spares = 0
    macros = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(need_file(path)) as stream:
        for line in stream:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if STANDARD_CELL.search(cell):
                cells += 1
                if name.startswith(SPARE_PREFIX):
                    spares += 1
                elif HOLD_BUFFER.match(cell) or name.startswith("hold"):
                    hold += 1
            else:
                macros[name] = cell
    if cells == 0:
        raise FigureError(f"{path} holds no standard cell")
    return cells, hold, spares, macros


def read_hold_table(path):
    rows = {}
    total = None
    with open(need_file(path)) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("interface"):
        raise FigureError(f"{path}: no table header")
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.match(r"^(\S.*?)\s+(\d+)\s+(\d+)(\s|$)", line)
        if not match:
            raise FigureError(f"{path}: cannot read '{line.strip()}'")
        counts = (int(match.group(2)), int(match.group(3)))
        if match.group(1) == "total":
            total = counts
            break
        rows[match.group(1)] = counts
    if total is None:
        raise FigureError(f"{path}: no total row")
    sums = tuple(sum(row[index] for row in rows.values()) for index in (0, 1))
    if sums != total:
        raise FigureError(f"{path}: rows add to {sums}, the total row says {total}")
    return rows, total


def read_stages(folder):
    stages = {}
    for log in ("7_timing_repair", "8_global_route"):
        with open(need_file(os.path.join(folder, log + ".log"))) as stream:
            counts = [int(match.group(1)) for match in INSERTED_LINE.finditer(stream.read())]
        if not counts:
            raise FigureError(f"{folder}/{log}.log has no RSZ-0032 line")
        stages[log] = sum(counts)

    source = None
    with open(need_file(os.path.join(folder, "10_final.log"))) as stream:
        for line in stream:
            match = FINAL_READ.match(line)
            if match:
                source = match.group(1)
    if source is None:
        raise FigureError(f"{folder}/10_final.log does not say which database it read")
    stages["final_source"] = source
    if source != "9_hold_recovery":
        return stages

    summary = None
    with open(need_file(os.path.join(folder, "9_hold_recovery.log"))) as stream:
        for line in stream:
            match = RECOVERY_LINE.match(line)
            if match:
                summary = [int(value) for value in match.groups()]
    if summary is None:
        raise FigureError(f"{folder}/9_hold_recovery.log has no 'hold recovery: removed' line")
    stages["removed"], stages["repaired"] = summary[0], summary[1]
    stages["before"], stages["after"] = summary[2], summary[3]
    return stages


# ------------------------------------------------------------------
# One build
# ------------------------------------------------------------------

def slice_macro_label(name):
    bank = re.fullmatch(r"u_store\.g_bank\[(\d+)\]\.u_sram\.u_ram", name)
    if bank:
        return f"bank {bank.group(1)}"
    if name == "u_store.u_scale_store.u_sram.u_ram":
        return "scale"
    return name


class Gather:
    """Runs each reader and keeps its fault, so that one call lists every missing figure."""

    def __init__(self, label):
        self.label = label
        self.faults = []

    def __call__(self, reader, *arguments):
        try:
            return reader(*arguments)
        except (FigureError, OSError) as error:
            self.faults.append(f"{self.label}: {error}")
            return None

    def fault(self, message):
        self.faults.append(f"{self.label}: {message}")


def check_layout(root, config, inputs, report="the report"):
    """The report must be of the layout that the build folder holds now."""
    key = f"build/flow/{config}/10_final.def"
    if key not in inputs:
        raise FigureError(f"{config}: {report} names no input {key}")
    digest = hashlib.sha256()
    with open(need_file(os.path.join(root, "flow", config, "10_final.def")), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        raise FigureError(f"{config}: {report} is of another 10_final.def than the build folder holds")


def read_level(gather, root, config):
    signoff = os.path.join(root, "signoff", config)
    figures = gather(read_report, os.path.join(signoff, "report.json"))
    if figures is not None:
        gather(check_layout, root, config, figures["inputs"], "the sign-off report")
    instances = gather(read_instances, os.path.join(signoff, "power", "instances.tsv"))
    netlist = gather(read_netlist, os.path.join(root, "flow", config, "10_final.v"))
    if figures is None or instances is None or netlist is None:
        return None

    totals, macros = instances
    if abs(totals["internal"] - figures["internal_power_mw"]) > POWER_MARGIN_MW:
        gather.fault(f"{config}: instances.tsv gives {totals['internal']:.4f} mW internal power, "
                     f"the report {figures['internal_power_mw']:.4f} mW")
    beyond_total = figures["power_mw"] - totals["total"]
    beyond_macro = figures["macro_power_mw"] - sum(macro["total"] for macro in macros.values())
    if abs(beyond_total - beyond_macro) > POWER_MARGIN_MW:
        gather.fault(f"{config}: power beyond instances.tsv is {beyond_total:.4f} mW in total "
                     f"but {beyond_macro:.4f} mW in macro power")
    figures["macro_added_mw"] = beyond_macro
    figures["macro_liberty_mw"] = figures["macro_power_mw"] - beyond_macro

    cells, hold, spares, netlist_macros = netlist
    if cells != round(figures["placed_cells"]):
        gather.fault(f"{config}: the final netlist has {cells} standard cells, "
                     f"the report places {figures['placed_cells']:.0f}")
    if set(netlist_macros) != set(macros):
        gather.fault(f"{config}: macros of the final netlist and of instances.tsv differ")
    figures["hold_cells"] = hold
    figures["spare_cells"] = spares
    figures["macros"] = macros
    return figures


def read_srams(gather, signoff, figures):
    pins = [f"{name}.{pin}" for name in figures["macros"] for pin in ("ce_in", "clk")]
    activity = gather(read_activity, os.path.join(signoff, "activity", "activity.tcl"), pins)
    if activity is None:
        return
    cycles_per_second = 1e9 / figures["period_ns"]
    for name, macro in figures["macros"].items():
        energy = gather(liberty_clock_energy, os.path.join(signoff, "power"), macro["cell"])
        if energy is None:
            continue
        density = activity[f"{name}.clk"][0]
        macro["label"] = slice_macro_label(name)
        macro["duty"] = activity[f"{name}.ce_in"][1]
        macro["clocked"] = density / (2 * cycles_per_second)
        macro["clock_pin"] = energy * 1e-12 * density * 1e3
        if macro["clock_pin"] > macro["internal"] + 1e-6:
            gather.fault(f"{name}: clock pin power {macro['clock_pin']:.4f} mW exceeds the "
                         f"instance's internal power {macro['internal']:.4f} mW")


def read_build(root, revision, label):
    gather = Gather(label)
    if not os.path.isdir(root):
        gather.fault(f"no build folder {root}")
        return None, gather.faults
    suffix = "_revb" if revision == "b" else ""
    checks = os.path.join(root, "checks", "rev_b") if revision == "b" else os.path.join(root, "checks")
    build = {}

    build["slice"] = read_level(gather, root, "tdq_slice" + suffix)
    build["top"] = read_level(gather, root, "sumbing_tdq" + suffix)

    if build["slice"] is not None:
        read_srams(gather, os.path.join(root, "signoff", "tdq_slice" + suffix), build["slice"])

    if build["top"] is not None:
        slices = build["top"]["macros"]
        if any(macro["cell"] != "tdq_slice" for macro in slices.values()):
            gather.fault("the top has macros other than the slices")
        build["top"]["slice_count"] = len(slices)
        if build["slice"] is not None and slices:
            counted = build["top"]["macro_added_mw"] / len(slices)
            if abs(counted - build["slice"]["power_mw"]) > POWER_MARGIN_MW:
                gather.fault(f"the top counts each slice at {counted:.3f} mW, the slice's own run "
                             f"gives {build['slice']['power_mw']:.3f} mW")

    build["feed"] = gather(read_feed_log, os.path.join(checks, "slice_feed", "run.log"))
    feed_report = os.path.join(checks, "slice_feed", "run", "report.json")
    if gather(need_file, feed_report):
        try:
            with open(feed_report) as stream:
                inputs = json.load(stream).get("inputs", {})
        except (OSError, ValueError) as error:
            gather.fault(f"cannot read {feed_report}: {error}")
        else:
            gather(check_layout, root, "tdq_slice" + suffix, inputs, "the slice feed run")

    if revision == "a":
        build["hold_table"] = gather(read_hold_table, os.path.join(checks, "hold_cells", "hold_cells.txt"))
        if build["hold_table"] is not None and build["top"] is not None:
            if sum(build["hold_table"][1]) != build["top"]["hold_cells"]:
                gather.fault(f"hold_cells.txt counts {sum(build['hold_table'][1])} hold cells, "
                             f"the final netlist {build['top']['hold_cells']}")
        build["stages"] = gather(read_stages, os.path.join(root, "flow", "sumbing_tdq"))
    return build, gather.faults


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def fixed(value, places):
    text = f"{value:.{places}f}"
    return text[1:] if re.fullmatch(r"-0\.?0*", text) else text


def change(before, after, places):
    text = fixed(after - before, places)
    return text if text.startswith("-") or float(text) == 0 else "+" + text


def table(caption, header, rows):
    columns = [header] + rows
    widths = [max(len(str(row[index])) for row in columns) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    print(caption)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def section(title, mark):
    print(title)
    print(mark * len(title))
    print()


def compare(label, before, after, places):
    return [label, fixed(before, places), fixed(after, places), change(before, after, places)]


def print_power(names, level, before, after):
    rows = [compare("Workload (ns)", before["workload_ns"], after["workload_ns"], 0)]
    for label, key in (("Total", "power_mw"),
                       ("Macros", "macro_power_mw"),
                       ("Clock network", "clock_power_mw"),
                       ("Sequential", "sequential_power_mw"),
                       ("Combinational", "combinational_power_mw"),
                       ("Internal", "internal_power_mw"),
                       ("Switching", "switching_power_mw"),
                       ("Leakage", "leakage_power_mw"),
                       ("Macros from Liberty", "macro_liberty_mw"),
                       ("Macros added", "macro_added_mw")):
        rows.append(compare(label, before[key], after[key], 3))
    if level == "slice":
        text = ("The slice's power in mW on the sign-off workload is listed below. Internal, switching "
                "and leakage power are those of the instances, macros included, from Liberty. The "
                "macros' total adds the 3.0 mW per 256x64 bank and 0.4 mW per 64x21 scale store that "
                "the limits state for IR analysis.")
    else:
        text = ("The top's power in mW is listed below. Internal, switching and leakage power are those "
                "of the top's own cells. Every slice counts as a macro at the power of its own sign-off "
                "run, which appears as macros added.")
    table(text, ["Power (mW)", names[0], names[1], "Change"], rows)


def print_macros(names, before, after):
    order = sorted(before["macros"], key=lambda name: before["macros"][name]["label"])
    rows = []
    for name in order:
        first, second = before["macros"][name], after["macros"][name]
        rows.append([first["label"],
                     fixed(first["duty"], 4), fixed(second["duty"], 4), change(first["duty"], second["duty"], 4),
                     fixed(first["clocked"], 4), fixed(second["clocked"], 4),
                     change(first["clocked"], second["clocked"], 4)])
    table("Each SRAM's access duty (static probability of ce_in) and the share of cycles in which its "
          "clock pin toggles are listed below, from the workload's activity.",
          ["Macro", f"Duty {names[0]}", f"Duty {names[1]}", "Change",
           f"Clocked {names[0]}", f"Clocked {names[1]}", "Change"], rows)

    rows = []
    for name in order:
        first, second = before["macros"][name], after["macros"][name]
        rows.append([first["label"],
                     fixed(first["internal"], 4), fixed(second["internal"], 4),
                     change(first["internal"], second["internal"], 4),
                     fixed(first["clock_pin"], 4), fixed(second["clock_pin"], 4),
                     change(first["clock_pin"], second["clock_pin"], 4)])
    table("Each SRAM's internal power in mW is listed below, from the power run's instance table, with "
          "the part drawn at its clock pin (the Liberty energy of the clock pin times its toggle rate).",
          ["Macro", f"Internal {names[0]}", f"Internal {names[1]}", "Change",
           f"Clock pin {names[0]}", f"Clock pin {names[1]}", "Change"], rows)


def print_cells_and_timing(names, before, after):
    rows = [
        compare("Placed cells", before["placed_cells"], after["placed_cells"], 0),
        compare("Spare and tie cells", before["spare_cells"], after["spare_cells"], 0),
        compare("Hold cells", before["hold_cells"], after["hold_cells"], 0),
        compare("Other cells", before["placed_cells"] - before["hold_cells"] - before["spare_cells"],
                after["placed_cells"] - after["hold_cells"] - after["spare_cells"], 0),
        compare("Worst setup slack (ps)", before["setup_slack_ns"] * 1e3,
                after["setup_slack_ns"] * 1e3, 1),
        compare("Worst hold slack (ps)", before["hold_slack_ns"] * 1e3,
                after["hold_slack_ns"] * 1e3, 1),
    ]
    table("Placed standard cells and the worst slack over every mode and corner are listed below. Spare "
          "and tie cells are those of the spare pool. Hold cells are the other HB cells and the cells "
          "named by hold repair in the final netlist.",
          ["Figure", names[0], names[1], "Change"], rows)


def print_top_macros(names, before, after, slice_before, slice_after):
    rows = []
    for label, first, second in (
            ("Slices", before["slice_count"], after["slice_count"]),
            ("Power per slice in the top (mW)", before["macro_added_mw"] / before["slice_count"],
             after["macro_added_mw"] / after["slice_count"]),
            ("Power of the slice's own run (mW)", slice_before["power_mw"], slice_after["power_mw"])):
        rows.append(compare(label, first, second, 0 if label == "Slices" else 3))
    table("The top holds no SRAM of its own. Its macros are the slices, listed below with the power "
          "that the top counts for each.", ["Figure", names[0], names[1], "Change"], rows)


def print_drops(names, before, after):
    rows = []
    for rail in RAILS:
        sources = (
            (f"Slice, own feed, {rail}", lambda build: build["slice"]["drops"][rail]),
            (f"Slice, top's vias, {rail}", lambda build: build["feed"][rail]),
            (f"Top, {rail}", lambda build: build["top"]["drops"][rail]),
            (f"Slice own feed and top, {rail}",
             lambda build: build["slice"]["drops"][rail] + build["top"]["drops"][rail]),
            (f"Slice at vias and top, {rail}",
             lambda build: build["feed"][rail] + build["top"]["drops"][rail]),
        )
        for label, value in sources:
            rows.append(compare(label, value(before), value(after), 3))
    table("Static IR drop in percent of the supply is listed below for each rail. The slice is given "
          "at its own sign-off feed and fed only at the top's vias. The sums add a slice's drop to the "
          "top's, as the levels' drops add.", ["IR drop (%)", names[0], names[1], "Change"], rows)


def print_hold(names, before, after):
    rows_before, total_before = before["hold_table"]
    rows_after, total_after = after["hold_table"]
    rows = []
    for interface in sorted(set(rows_before) | set(rows_after)):
        first = sum(rows_before.get(interface, (0, 0)))
        second = sum(rows_after.get(interface, (0, 0)))
        rows.append([interface, first, second, change(first, second, 0)])
    rows.append(["total", sum(total_before), sum(total_after),
                 change(sum(total_before), sum(total_after), 0)])
    table("The top's hold cells by the interface whose paths they delay are listed below, from the hold "
          "cell check. An interface that a build's table leaves out holds none of its hold cells.",
          ["Interface", names[0], names[1], "Change"], rows)

    stages = []
    for label, key in (("Inserted at timing repair", "7_timing_repair"),
                       ("Inserted at global route", "8_global_route"),
                       ("HB cells before hold recovery", "before"),
                       ("Removed at hold recovery", "removed"),
                       ("Added at hold recovery", "repaired"),
                       ("HB cells after hold recovery", "after")):
        first = before["stages"].get(key)
        second = after["stages"].get(key)
        shown = [label, "no stage" if first is None else first, "no stage" if second is None else second]
        shown.append(change(first, second, 0) if first is not None and second is not None else "-")
        stages.append(shown)
    table("The hold buffers that each stage of the top's flow inserted or removed are listed below, from "
          "the stage logs. A flow whose final stage reads the detailed route has no hold recovery. The "
          "hold recovery log counts HB cells alone, so a hold buffer that setup repair later resized to "
          "another buffer is missing there but counted above.",
          ["Stage", names[0], names[1], "Change"], stages)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Figures of two release builds as reStructuredText tables.")
    parser.add_argument("--before", required=True, help="build folder of the earlier release")
    parser.add_argument("--after", required=True, help="build folder of the later release")
    parser.add_argument("--before-name", default="release 1.0")
    parser.add_argument("--after-name", default="release 1.1")
    parser.add_argument("--revision", choices=("a", "b"), default="a",
                        help="design revision: a, or b after the bank arbiter ECO")
    arguments = parser.parse_args()
    names = (arguments.before_name, arguments.after_name)

    before, faults = read_build(arguments.before, arguments.revision, names[0])
    after, more = read_build(arguments.after, arguments.revision, names[1])
    faults += more
    if not faults and before["slice"]["macros"].keys() != after["slice"]["macros"].keys():
        faults.append("the two builds' slices hold different macros")
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}", file=sys.stderr)
        print(f"release_figures.py: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} "
              f"in the inputs, so no table is printed", file=sys.stderr)
        sys.exit(1)

    title = f"Figures of {names[0]} and {names[1]}, revision {arguments.revision.upper()}"
    print(title)
    print("=" * len(title))
    print()
    print(f"Generated by runs/release_figures.py from {os.path.abspath(arguments.before)} "
          f"({names[0]}) and {os.path.abspath(arguments.after)} ({names[1]}). Each change is the "
          f"later figure less the earlier. Power and IR drop rest on the SRAMs' Liberty and the "
          f"macro power of the limits, so they are estimates.")
    print()

    section("1 Slice", "-")
    print_power(names, "slice", before["slice"], after["slice"])
    print_macros(names, before["slice"], after["slice"])
    print_cells_and_timing(names, before["slice"], after["slice"])

    section("2 Top", "-")
    print_power(names, "top", before["top"], after["top"])
    print_top_macros(names, before["top"], after["top"], before["slice"], after["slice"])
    print_cells_and_timing(names, before["top"], after["top"])
    if arguments.revision == "a":
        print_hold(names, before, after)
    else:
        print("Hold cells by interface and by flow stage are those of revision A, on whose routed "
              "database the revision B ECO is made.")
        print()

    section("3 IR drop", "-")
    print_drops(names, before, after)


if __name__ == "__main__":
    main()

# ------------------------------------------------------------------
# model_readback.py
# Timing models of a package against its layouts
# ------------------------------------------------------------------

"""Usage: model_readback.py PACKAGE OUT_DIR GRADE_FILE [--levels L,L] [--corners C,C]
                           [--modes func,shift] [--jobs N] [--model LEVEL.CORNER=FILE ...]
                           [--listed PENDING]

Every session runs the command in READBACK_TIMER with signoff/checks/model_readback.tcl.
--model replaces one of the package's models by another file, for the failing cases."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

TOLERANCE_PS = 5.0
SESSION_LIMIT_S = 1800
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_readback.tcl")

INTERFACES = {
    "tdq_slice": [
        ("scan", r"scan_(in|out|en)\b"),
        ("slice strip", r".*"),
    ],
    "sumbing_tdq": [
        ("dispatch", r"disp_"),
        ("routing", r"route_"),
        ("descriptors", r"desc_"),
        ("egress", r"egr\d_"),
        ("combine", r"comb_"),
        ("AHB-Lite", r"(ahb_|hresetn\b)"),
        ("scan", r"scan_(in|out|en)\b"),
        ("core reset", r"rst_n\b"),
    ],
}


def fail(message):
    print(f"MODEL READBACK FAIL: {message}")
    sys.exit(1)


def interface_of(level, port):
    for name, pattern in INTERFACES[level]:
        if re.match(pattern, port):
            return name
    fail(f"{level} port {port} belongs to no interface")


# ------------------------------------------------------------------
# Wrapper around a model
# ------------------------------------------------------------------

def write_wrapper(netlist, level, path):
    """A module LEVEL_model with the level's ports, holding one instance of the model."""
    text = open(netlist).read()
    head = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(level), text, re.S)
    if not head:
        fail(f"{netlist} has no module {level}")
    names = [name.strip() for name in head.group(1).split(",")]
    body = text[head.end():]
    declared = {}
    for direction, width, rest in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in rest.split(","):
            declared[name.strip()] = (direction, width or "")
    missing = [name for name in names if name not in declared]
    if missing:
        fail(f"{netlist}: ports {missing[:5]} are not declared")
    with open(path, "w") as out:
        out.write(f"// Written by signoff/checks/model_readback.py from {os.path.basename(netlist)}\n")
        out.write(f"module {level}_model ({', '.join(names)});\n")
        for name in names:
            direction, width = declared[name]
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {level} u_model (\n    {connections});\nendmodule\n")


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

def run_session(job):
    env = dict(os.environ)
    env.update(job["env"])
    log = job["result"] + ".log"
    command = os.environ["READBACK_TIMER"].split() + [SCRIPT]
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        return job, f"timed out after {SESSION_LIMIT_S} s"
    if status != 0 or not os.path.exists(job["result"]):
        return job, f"exit {status}, see {log}"
    return job, f"{time.time() - start:.0f} s"


def read_result(path):
    """({port: (direction, setup slack, hold slack)}, {clock port: [four slews]})"""
    slacks, clocks = {}, {}
    with open(path) as result:
        for line in result:
            if line.startswith("# clock "):
                fields = line.split()
                if len(fields) != 7:
                    fail(f"{path}: cannot read '{line.strip()}'")
                clocks[fields[2]] = fields[3:]
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 8 and fields[1] == "input":
                fields = fields[:4]
            if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
                fail(f"{path}: cannot read '{line.strip()}'")
            values = []
            for field in fields[2:]:
                if field == "none":
                    values.append(None)
                else:
                    try:
                        values.append(float(field))
                    except ValueError:
                        fail(f"{path}: cannot read '{line.strip()}'")
            slacks[fields[0]] = (fields[1], values[0], values[1])
    if not slacks or not clocks:
        fail(f"{path} holds no port or no clock")
    return slacks, clocks


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(level, layout, model, ports=None):
    """Rows of (interface, port, direction, check, layout slack, model slack); misses by name."""
    rows, misses = [], []
    if set(layout) != set(model):
        misses.append(f"ports differ: {sorted(set(layout) ^ set(model))[:5]}")
    for port in sorted(set(layout) & set(model)):
        if ports is not None and not re.match(ports, port):
            continue
        direction = layout[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = layout[port][index], model[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                misses.append(f"{port} {check}: the {'model' if theirs is None else 'layout'} times no path")
                continue
            rows.append((interface_of(level, port), port, direction, check, ours, theirs))
    return rows, misses


def summary(rows):
    """{(interface, check): [ports, worst optimism, its port, worst pessimism, its port]}"""
    table = {}
    for interface, port, direction, check, ours, theirs in rows:
        optimism = theirs - ours
        entry = table.setdefault((interface, check), [set(), None, "", None, ""])
        entry[0].add(port)
        if entry[1] is None or optimism > entry[1]:
            entry[1], entry[2] = optimism, port
        if entry[3] is None or -optimism > entry[3]:
            entry[3], entry[4] = -optimism, port
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("out")
    parser.add_argument("grade")
    parser.add_argument("--levels", default="tdq_slice,sumbing_tdq")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--listed", help="the pending list, whose rows LEVEL_model_CHECK bound the listed misses")
    options = parser.parse_args()

    if "READBACK_TIMER" not in os.environ:
        fail("READBACK_TIMER names no timer")
    package = os.path.abspath(options.package)
    os.makedirs(options.out, exist_ok=True)
    levels = options.levels.split(",")
    corners = options.corners.split(",")
    modes = options.modes.split(",")
    if "func" not in modes or not set(modes) <= {"func", "shift"}:
        fail(f"--modes {options.modes}: func and optionally shift")
    replaced = dict(item.split("=", 1) for item in options.model)

    for level in levels:
        for name in [f"{level}.v", f"{level}.spef"] + [f"{level}.{corner}.lib" for corner in corners]:
            if not os.path.exists(os.path.join(package, name)):
                fail(f"the package has no {name}")
        for mode in ("func", "shift"):
            for corner in corners:
                if not any(os.path.exists(os.path.join(package, name))
                           for name in (f"{level}.{mode}.{corner}.sdc", f"{level}.{mode}.sdc")):
                    fail(f"the package has no SDC of {level} in mode {mode} at {corner}")
    if not os.path.exists(options.grade):
        fail(f"no grade file {options.grade}")

    # One session a level, corner, mode, side and kind of input driver.
    # The models under the SDC's drivers run first, since they give the
    # slew at each input pin that the sessions with ideal drivers take.
    def job(level, corner, mode, side, driver, model, slews=""):
        result = os.path.abspath(os.path.join(options.out, f"{level}.{corner}.{mode}.{side}.{driver}.txt"))
        if os.path.exists(result):
            os.remove(result)
        env = {"READBACK_DESIGN": level, "READBACK_SIDE": side, "READBACK_CORNER": corner,
               "READBACK_MODE": mode, "READBACK_PACKAGE": package,
               "READBACK_GRADE": os.path.abspath(options.grade), "READBACK_RESULT": result,
               "READBACK_MODEL": model, "READBACK_DRIVERS": "sdc" if driver == "sdc" else "ideal",
               "READBACK_WRAPPER": os.path.abspath(os.path.join(options.out, f"{level}_model.v")),
               "READBACK_SLEWS": slews}
        return {"key": (level, corner, mode, side, driver), "env": env, "result": result}

    models = {}
    for level in levels:
        write_wrapper(os.path.join(package, f"{level}.v"), level,
                      os.path.join(options.out, f"{level}_model.v"))
        for corner in corners:
            models[(level, corner)] = os.path.abspath(replaced.get(f"{level}.{corner}",
                                                                   os.path.join(package, f"{level}.{corner}.lib")))
            if not os.path.exists(models[(level, corner)]):
                fail(f"no model {models[(level, corner)]}")

    results = {}

    def run_all(jobs):
        crashed = []
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            for done, note in pool.map(run_session, jobs):
                print(f"  session {' '.join(done['key'])}: {note}")
                if not note.endswith(" s") or not os.path.exists(done["result"]):
                    crashed.append(f"{' '.join(done['key'])}: {note}")
                else:
                    results[done["key"]] = read_result(done["result"])
        for line in crashed:
            print(f"MODEL READBACK FAIL: session {line}")
        if crashed:
            sys.exit(1)

    run_all([job(level, corner, mode, "model", "sdc", models[(level, corner)])
             for level in levels for corner in corners for mode in modes])
    second = []
    for level in levels:
        for corner in corners:
            for mode in modes:
                slews = os.path.join(os.path.abspath(options.out), f"{level}.{corner}.{mode}.model.sdc.txt")
                second.append(job(level, corner, mode, "layout", "sdc", models[(level, corner)]))
                second.append(job(level, corner, mode, "layout", "ideal", models[(level, corner)], slews))
                second.append(job(level, corner, mode, "model", "ideal", models[(level, corner)], slews))
        if "slow" in corners and "fast" in corners:
            second.append(job(level, "fast", "func", "model", "slow_slew", models[(level, "fast")],
                              os.path.join(os.path.abspath(options.out), f"{level}.slow.func.model.sdc.txt")))
    run_all(second)

    # Misses that the pending list names, each row LEVEL_model_CHECK with
    # the worst optimism that it admits as 'up to N ps'
    listed = {}
    if options.listed:
        for line in open(options.listed):
            row = re.match(r"^(\w+)_model_(setup|hold)\s+.*?up to ([\d.]+) ps", line)
            if row:
                listed[(row.group(1), row.group(2))] = float(row.group(3))
    listed_misses = []

    # models against layouts
    failures = []
    report = [f"# Written by signoff/checks/model_readback.py from {package}",
              "# optimism = model slack - layout slack, in ps; tolerance "
              f"{TOLERANCE_PS:.1f} ps on optimism (specification, section 14.8)",
              f"{'level':<12} {'corner':<8} {'mode':<6} {'interface':<12} {'check':<6} {'ports':>5} "
              f"{'optimism':>9} {'at port':<28} {'pessimism':>9} {'at port':<28}"]
    ports_csv = ["drivers,level,corner,mode,interface,port,direction,check,layout_ps,model_ps,optimism_ps"]
    for driver, judged in (("ideal", True), ("sdc", False)):
        if not judged:
            report.append("# with the SDC's drivers at the inputs, which a parent's timing of the model "
                          "loads with each pin's whole capacitance (not judged)")
        for level in levels:
            for corner in corners:
                for mode, ports in (("func", None), ("shift", r"scan_(in|out|en)\b")):
                    if mode not in modes:
                        continue
                    layout = results[(level, corner, mode, "layout", driver)][0]
                    model = results[(level, corner, mode, "model", driver)][0]
                    rows, misses = compare(level, layout, model, ports)
                    for miss in misses:
                        failures.append(f"{level} {corner} {mode}: {miss}")
                    if not rows:
                        failures.append(f"{level} {corner} {mode}: no port was compared")
                    for interface, port, direction, check, ours, theirs in rows:
                        ports_csv.append(f"{driver},{level},{corner},{mode},{interface},{port},{direction},{check},"
                                         f"{ours:.3f},{theirs:.3f},{theirs - ours:.3f}")
                        if judged and theirs - ours > TOLERANCE_PS:
                            miss = f"{level} {corner} {mode}: {port} {check} model optimistic by {theirs - ours:.1f} ps"
                            if round(theirs - ours, 1) <= listed.get((level, check), 0.0):
                                listed_misses.append(miss)
                            else:
                                failures.append(miss)
                    for (interface, check), entry in sorted(summary(rows).items()):
                        report.append(f"{level:<12} {corner:<8} {mode:<6} {interface:<12} {check:<6} "
                                      f"{len(entry[0]):>5} {entry[1]:>+9.1f} {entry[2]:<28} "
                                      f"{entry[3]:>+9.1f} {entry[4]:<28}")

    # the fast model's late clock-to-output below the slow model's
    if "slow" in corners and "fast" in corners:
        for level in levels:
            slow = results[(level, "slow", "func", "model", "ideal")][0]
            fast = results[(level, "fast", "func", "model", "slow_slew")][0]
            outputs = [port for port in slow if slow[port][0] == "output" and slow[port][1] is not None]
            if not outputs:
                failures.append(f"{level}: the slow model times no output")
            above = [port for port in outputs
                     if fast.get(port, (None, None))[1] is None or fast[port][1] <= slow[port][1]]
            for port in above[:10]:
                failures.append(f"{level}: the fast model's clock-to-output at {port} is not below the slow one's")
            if len(above) > 10:
                failures.append(f"{level}: {len(above) - 10} more outputs as above")
            gaps = [slow[port][1] - fast[port][1] for port in outputs if port not in above]
            report.append(f"# {level}: fast clock-to-output below slow at {len(outputs) - len(above)} of "
                          f"{len(outputs)} outputs" + (f", by {min(-g for g in gaps):.1f} ps at least"
                                                       if gaps else ""))

    with open(os.path.join(options.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    with open(os.path.join(options.out, "ports.csv"), "w") as out:
        out.write("\n".join(ports_csv) + "\n")
    print("\n".join(report[2:]))
    # the fast-below-slow misses first, then the largest optimism
    def rank(miss):
        found = re.search(r"optimistic by (-?[\d.]+) ps", miss)
        return (0, 0.0) if "slow one's" in miss or "more outputs" in miss else \
               (1, -float(found.group(1))) if found else (2, 0.0)
    failures.sort(key=rank)
    for line in failures[:40]:
        print(f"MODEL READBACK FAIL: {line}")
    if len(failures) > 40:
        print(f"MODEL READBACK FAIL: {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    if listed_misses:
        worst = max(listed_misses, key=lambda miss: float(miss.split()[-2]))
        print(f"MODEL READBACK LISTED: {len(listed_misses)} port checks beyond the tolerance, each within its "
              f"row on the pending list (worst: {worst}); nothing else failed")
        return
    print(f"MODEL READBACK PASS: {package}, {', '.join(levels)} at {', '.join(corners)}")


if __name__ == "__main__":
    main()

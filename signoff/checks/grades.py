#!/usr/bin/env python3
# ------------------------------------------------------------------
# grades.py
# The speed grades agree across the flow, the configurations, the
# design descriptions and the SDCs
# ------------------------------------------------------------------

"""Check that every place that names a speed grade gives the same figures.

    python3 signoff/checks/grades.py --grades flow/grades.mk \
        --configs signoff/*.toml --designs designs --sdc constraints/*.sdc

- Each sign-off configuration of a level (tdq_slice*, sumbing_tdq*) at a
  grade (a name ending in _1100 is the 1.1 GHz grade, any other the
  1.0 GHz grade) gives, in every mode, the grade's variables of that
  level as flow/grades.mk holds them, and includes its grade's locked
  limits.
- Each designs/NAME_1100.json equals designs/grade.py's output from
  designs/NAME.json at the fast grade's core period.
- Each SDC, read in tclsh with none of the variables set, stops with its
  'mode variable ... is not given' error before any other command.

Prints one line for each finding and ends with 1 if there is any.
"""

import argparse
import glob
import importlib.util
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

LEVEL_VARS = {
    "tdq_slice": ["CLK_PERIOD_PS", "SLICE_BUDGET_PS"],
    "sumbing_tdq": ["CLK_PERIOD_PS", "HCLK_PERIOD_PS", "NOC_BUDGET_PS", "ROUTE_BUDGET_PS",
                    "AHB_BUDGET_PS", "SCAN_BUDGET_PS"],
}


def read_grades(path):
    text = open(path).read()
    names = re.search(r"^GRADE_VARS\s*:=\s*(.+)$", text, re.M)
    if not names:
        raise SystemExit(f"grades.py: no GRADE_VARS in {path}")
    names = names.group(1).split()
    grades = {}
    for grade, values in re.findall(r"^GRADE_(\d+)\s*:=\s*(.+)$", text, re.M):
        values = values.split()
        if len(values) != len(names):
            raise SystemExit(f"grades.py: GRADE_{grade} has {len(values)} figures for {len(names)} names")
        grades[grade] = dict(zip(names, values))
    if not grades:
        raise SystemExit(f"grades.py: no grade in {path}")
    return grades


def same_number(one, other):
    try:
        return float(one) == float(other)
    except ValueError:
        return False


def check_config(path, grades, findings):
    name = os.path.basename(path)[:-len(".toml")]
    if name.endswith(".limits"):
        return 0
    level = "tdq_slice" if name.startswith("tdq_slice") else "sumbing_tdq" if name.startswith("sumbing_tdq") else None
    if level is None:
        return 0
    grade = "1100" if name.endswith("_1100") else "1000"
    if grade not in grades:
        findings.append(f"{name}: grade {grade} is not in the grades file")
        return 1
    config = tomllib.load(open(path, "rb"))
    limits = f"signoff/{level}{'_1100' if grade == '1100' else ''}.limits.toml"
    if config.get("include") != limits:
        findings.append(f"{name}: includes {config.get('include')}, not {limits}")
    modes = config.get("mode") or []
    if not modes:
        findings.append(f"{name}: no mode")
    for mode in modes:
        given = mode.get("vars") or {}
        for var in LEVEL_VARS[level]:
            if var not in given:
                findings.append(f"{name}: mode {mode.get('name')} does not give {var}")
            elif not same_number(given[var], grades[grade][var]):
                findings.append(f"{name}: mode {mode.get('name')} gives {var} = {given[var]}, "
                                f"the grade {grade} holds {grades[grade][var]}")
        for var in given:
            if var not in LEVEL_VARS[level]:
                findings.append(f"{name}: mode {mode.get('name')} gives {var}, which no SDC of the level reads")
    return 1


def check_designs(folder, grades, findings):
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("grade", os.path.join(folder, "grade.py"))
    grade_module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(grade_module)
    period = float(grades["1100"]["CLK_PERIOD_PS"]) / 1000.0
    checked = 0
    for base in sorted(glob.glob(os.path.join(folder, "*.json"))):
        if base.endswith("_1100.json"):
            continue
        fast = base[:-len(".json")] + "_1100.json"
        if not os.path.exists(fast):
            findings.append(f"{fast}: missing")
            continue
        want = grade_module.grade(json.load(open(base)), period)
        if json.load(open(fast)) != want:
            findings.append(f"{fast}: differs from designs/grade.py's output for {base}")
        hclk = [c for c in want["clocks"] if c["port"] == "hclk"]
        if hclk and not same_number(hclk[0]["period_ns"] * 1000.0, grades["1100"]["HCLK_PERIOD_PS"]):
            findings.append(f"{fast}: hclk at {hclk[0]['period_ns']} ns, the grade holds "
                            f"{grades['1100']['HCLK_PERIOD_PS']} ps")
        checked += 1
    return checked


def check_sdc(path, findings):
    env = {k: v for k, v in os.environ.items() if not k.endswith(("_PERIOD_PS", "_BUDGET_PS"))}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"source {{{os.path.abspath(path)}}}\n")
    try:
        result = subprocess.run(["tclsh", script.name], env=env, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    message = result.stdout + result.stderr
    if result.returncode == 0 or "is not given" not in message:
        findings.append(f"{path}: read with no grade variables, it did not stop on one "
                        f"(exit {result.returncode}: {message.strip()[:120]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--grades", required=True)
    parser.add_argument("--configs", nargs="+", required=True)
    parser.add_argument("--designs", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    arguments = parser.parse_args()

    grades = read_grades(arguments.grades)
    findings = []
    configs = sum(check_config(path, grades, findings) for path in arguments.configs)
    designs = check_designs(arguments.designs, grades, findings)
    for path in arguments.sdc:
        check_sdc(path, findings)
    for finding in findings:
        print("FAIL  " + finding)
    if configs == 0 or designs == 0:
        print(f"GRADES CHECK FAIL: {configs} configurations and {designs} design descriptions read")
        return 1
    if findings:
        print(f"GRADES CHECK FAIL: {len(findings)} findings")
        return 1
    print(f"GRADES CHECK PASS: {configs} configurations, {designs} fast design descriptions, "
          f"{len(arguments.sdc)} SDCs, grades {', '.join(sorted(grades))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

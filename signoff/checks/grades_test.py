#!/usr/bin/env python3
# ------------------------------------------------------------------
# grades_test.py
# Inputs for the self-test of grades.py
# ------------------------------------------------------------------

"""Write one copy of the grade's files into FOLDER/CASE for each case:

same      the project's files as they are
period    a fast configuration whose core period is the base grade's
include   a fast configuration that includes the base limits
design    a fast design description with hclk at 2.5 ns
guard     an SDC that sets its period without asking for the variable
"""

import glob
import os
import re
import shutil
import sys


def copy_tree(folder):
    os.makedirs(folder, exist_ok=True)
    os.makedirs(os.path.join(folder, "flow"), exist_ok=True)
    shutil.copy("flow/grades.mk", os.path.join(folder, "flow"))
    for name in ("signoff", "designs", "constraints"):
        os.makedirs(os.path.join(folder, name), exist_ok=True)
    for path in glob.glob("signoff/*.toml") + glob.glob("designs/*.json") + glob.glob("designs/*.py") \
            + glob.glob("constraints/*.sdc"):
        shutil.copy(path, os.path.join(folder, path))


def edit(path, old, new):
    text = open(path).read()
    if old not in text:
        raise SystemExit(f"grades_test.py: {old!r} is not in {path}")
    open(path, "w").write(text.replace(old, new))


def main():
    root = sys.argv[1]
    for case in ("same", "period", "include", "design", "guard"):
        copy_tree(os.path.join(root, case))
    edit(os.path.join(root, "period", "signoff/tdq_slice_1100.toml"),
         'CLK_PERIOD_PS = "909"', 'CLK_PERIOD_PS = "1000"')
    edit(os.path.join(root, "include", "signoff/sumbing_tdq_revb_1100.toml"),
         'include = "signoff/sumbing_tdq_1100.limits.toml"', 'include = "signoff/sumbing_tdq.limits.toml"')
    edit(os.path.join(root, "design", "designs/sumbing_tdq_1100.json"), '"period_ns": 2.2725', '"period_ns": 2.5')
    path = os.path.join(root, "guard", "constraints/tdq_slice.func.sdc")
    text = open(path).read()
    text = re.sub(r"foreach grade_var \{[^}]*\} \{.*?\n\}\n", "set ::env(CLK_PERIOD_PS) 1000\n", text, flags=re.S)
    open(path, "w").write(text)


if __name__ == "__main__":
    main()

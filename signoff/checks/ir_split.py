#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_split.py
# Static drop of slice and top added per rail
# ------------------------------------------------------------------

import json
import os
import re
import sys

DROP_LIMIT_PCT = 3.0
RAILS          = ("VDD", "VSS")


def rail_drops(path):
    """Drop of each rail in percent of the supply, from a sign-off report's ir section."""
    if not os.path.exists(path):
        raise ValueError(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    section = report.get("checks", {}).get("ir")
    if not section:
        raise ValueError(f"{path} has no ir section")
    drops = {}
    for item in section.get("items", []):
        found = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path} gives no drop for {', '.join(missing)}")
    return drops


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: ir_split.py SLICE_REPORT TOP_REPORT")
    try:
        slice_drops = rail_drops(sys.argv[1])
        top_drops   = rail_drops(sys.argv[2])
    except ValueError as error:
        print(f"FAIL  IR drop: {error}")
        print("IR SPLIT CHECK FAIL: 1")
        sys.exit(1)

    failures = 0
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        text = (f"IR drop on {rail}: slice {slice_drops[rail]:.3f} % + top {top_drops[rail]:.3f} % "
                f"= {total:.3f} %, the limit is {DROP_LIMIT_PCT:.1f} %")
        if total > DROP_LIMIT_PCT:
            failures += 1
            print(f"FAIL  {text}")
        else:
            print(f"PASS  {text}")

    if failures:
        print(f"IR SPLIT CHECK FAIL: {failures}")
        sys.exit(1)
    print("IR SPLIT CHECK PASS")


if __name__ == "__main__":
    main()

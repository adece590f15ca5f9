#!/usr/bin/env python3
"""Write a speed grade's design description from the base grade's.

    python3 designs/grade.py designs/tdq_slice.json 0.909 designs/tdq_slice_1100.json

The grade changes the core clock's period and target and no other key.
The fabric clock runs at 2.5 times the core period, as the testbench
drives it. designs/*_1100.json are written by this script, and
'make check-grade-designs' fails where they differ from its output.
"""
import json
import sys

FABRIC_RATIO = 2.5


def grade(description, period_ns):
    periods = {"clk": period_ns, "hclk": round(FABRIC_RATIO * period_ns, 6)}
    clocks = description["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        raise SystemExit("grade.py: the first clock is not clk")
    for clock in clocks:
        if clock["port"] not in periods:
            raise SystemExit(f"grade.py: no grade period for clock {clock['port']}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    return description


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    description = grade(json.load(open(source)), period)
    with open(target, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

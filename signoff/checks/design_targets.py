#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_targets.py
# Cell count and threshold mix of the whole design
# ------------------------------------------------------------------

import sys

SLICES            = 8
PLANNED_CELLS     = 250000
CELLS_TOLERANCE   = 25.0
SLVT_LIMIT        = 28.0


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    for name in ("cells", "slvt_cells"):
        if name not in figures:
            raise ValueError(f"{path} has no figure {name}")
    return figures


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: design_targets.py SLICE_FIGURES TOP_FIGURES")
    try:
        slice_figures = read_figures(sys.argv[1])
        top_figures   = read_figures(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  design: {error}")
        print("DESIGN TARGETS CHECK FAIL: 1")
        sys.exit(1)

    failures = 0
    cells = SLICES * slice_figures["cells"] + top_figures["cells"]
    slvt  = SLICES * slice_figures["slvt_cells"] + top_figures["slvt_cells"]

    deviation = 100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS
    text = (f"placed cells {cells:,.0f} ({SLICES} x {slice_figures['cells']:,.0f} + {top_figures['cells']:,.0f}), "
            f"{deviation:+.1f} % from the planned {PLANNED_CELLS:,}, the tolerance is +-{CELLS_TOLERANCE:.0f} %")
    if abs(deviation) > CELLS_TOLERANCE:
        failures += 1
        print(f"FAIL  {text}")
    else:
        print(f"PASS  {text}")

    share = 100.0 * slvt / cells if cells else float("inf")
    text  = f"SLVT share of the whole design {share:.2f} % ({slvt:,.0f} of {cells:,.0f} cells), the limit is {SLVT_LIMIT:.0f} %"
    if share > SLVT_LIMIT:
        failures += 1
        print(f"FAIL  {text}")
    else:
        print(f"PASS  {text}")

    if failures:
        print(f"DESIGN TARGETS CHECK FAIL: {failures}")
        sys.exit(1)
    print("DESIGN TARGETS CHECK PASS")


if __name__ == "__main__":
    main()

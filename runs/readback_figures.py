# ------------------------------------------------------------------
# readback_figures.py
# Model accuracy tables from the read-back reports
# ------------------------------------------------------------------

"""Usage: readback_figures.py REPORT [REPORT_REV_B]

Prints an RST table of each model's worst optimism and pessimism by
level, interface and corner, in mode func, from the judged part of
model_readback.py's report. With a second report, the largest difference
between the revisions' figures follows the table."""

import sys


def read_full(path):
    """{(level, interface, corner, mode, check): (ports, optimism, its port, pessimism, its port)}"""
    rows = {}
    with open(path) as report:
        for line in report:
            if line.startswith("# with the SDC's drivers"):
                break
            if line.startswith("#") or line.startswith("level"):
                continue
            fields = line.split()
            if len(fields) < 10:
                continue
            level, corner, mode = fields[0], fields[1], fields[2]
            tail = fields[-6:]
            interface = " ".join(fields[3:-6])
            check, ports, optimism, optimism_port, pessimism, pessimism_port = tail
            rows[(level, interface, corner, mode, check)] = (int(ports), float(optimism), optimism_port,
                                                              float(pessimism), pessimism_port)
    if not rows:
        print(f"readback_figures.py: no figures in {path}")
        sys.exit(1)
    return rows


def main():
    rows = read_full(sys.argv[1])
    order = {"slow": 0, "typical": 1, "fast": 2}
    keys = sorted({key[:4] for key in rows if key[3] == "func"},
                  key=lambda key: (key[0] != "tdq_slice", key[1], order[key[2]]))
    header = ["Level", "Interface", "Corner", "Ports", "Setup opt.", "Setup pess.", "Hold opt.", "Hold pess.",
              "Worst optimism at"]
    table = []
    for level, interface, corner, mode in keys:
        setup = rows.get((level, interface, corner, mode, "setup"))
        hold = rows.get((level, interface, corner, mode, "hold"))
        ports = max(entry[0] for entry in (setup, hold) if entry)
        worst = max((entry for entry in (setup, hold) if entry), key=lambda entry: entry[1])
        table.append([level, interface, corner, str(ports),
                      f"{setup[1]:+.1f}" if setup else "-", f"{setup[3]:+.1f}" if setup else "-",
                      f"{hold[1]:+.1f}" if hold else "-", f"{hold[3]:+.1f}" if hold else "-", worst[2]])
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if len(sys.argv) > 2:
        other = read_full(sys.argv[2])
        if set(other) != set(rows):
            print("\nThe two reports cover different levels, interfaces or corners.")
            sys.exit(1)
        gap = max(max(abs(rows[key][1] - other[key][1]), abs(rows[key][3] - other[key][3])) for key in rows)
        print(f"\nRev B's figures differ from rev A's by at most {gap:.1f} ps.")


if __name__ == "__main__":
    main()

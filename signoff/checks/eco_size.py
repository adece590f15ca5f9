#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_size.py
# Size of the ECO and where its registers join
# ------------------------------------------------------------------

import sys
from collections import Counter

SHARE_LIMIT_PCT = 1.0


class Unreadable(Exception):
    pass


def read_cells(path):
    cells, flops = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 7:
            name, master, kind, x, y, orient = fields[1:]
            try:
                cells[name] = (master, kind, int(x), int(y), orient)
            except ValueError:
                raise Unreadable(f"{path}:{number} cannot be read: {line}")
        elif fields[0] == "flop" and len(fields) == 7:
            name, clock_net, clock_driver, scan_from, scan_to, enable = fields[1:]
            flops[name] = {"clock_net": clock_net, "clock_driver": clock_driver,
                           "from": scan_from, "to": scan_to, "enable": enable}
        else:
            raise Unreadable(f"{path}:{number} cannot be read: {line}")
    if not cells:
        raise Unreadable(f"{path} holds no cell")
    return cells, flops


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_size.py LEVEL REV_A_CELLS REV_B_CELLS")
    level, path_a, path_b = sys.argv[1:]
    try:
        cells_a, flops_a = read_cells(path_a)
        cells_b, flops_b = read_cells(path_b)
    except Unreadable as error:
        print(f"ECO CHECK FAIL: {level}: {error}")
        return 1

    failures = []

    # cells added, resized, moved and removed
    added   = sorted(set(cells_b) - set(cells_a))
    removed = sorted(set(cells_a) - set(cells_b))
    resized = sorted(n for n in set(cells_a) & set(cells_b) if cells_a[n][0] != cells_b[n][0])
    moved   = sorted(n for n in set(cells_a) & set(cells_b)
                     if cells_a[n][0] == cells_b[n][0] and cells_a[n][2:] != cells_b[n][2:])
    changed = len(added) + len(resized) + len(moved)
    share   = 100.0 * changed / len(cells_a)
    print(f"{level}: {len(cells_a)} cells in rev A, {len(cells_b)} in rev B")
    print(f"  added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}")
    print(f"  added, resized or moved: {changed} = {share:.3f} % of rev A's cells, limit {SHARE_LIMIT_PCT} %")
    if share >= SHARE_LIMIT_PCT:
        failures.append(f"{changed} cells added, resized or moved, {share:.3f} % against {SHARE_LIMIT_PCT} %")
    for name in moved:
        print(f"  moved: {name}")

    # macros stay as they are
    for name, (master, kind, *_place) in sorted(cells_a.items()):
        if kind != "BLOCK":
            continue
        if name not in cells_b or cells_b[name] != cells_a[name]:
            failures.append(f"macro {name} was moved, swapped or removed")
    for name in added:
        if cells_b[name][1] == "BLOCK":
            failures.append(f"macro {name} was added")

    # new registers on rev A's clock leaves and scan chains
    leaves = {}
    for name, flop in flops_a.items():
        leaves.setdefault(flop["clock_net"], set()).add(flop["clock_driver"])
    enables = Counter(flop["enable"] for flop in flops_a.values())
    new_flops = sorted(set(flops_b) - set(flops_a))
    print(f"  new registers: {len(new_flops)}")
    for name in new_flops:
        flop = flops_b[name]
        net, driver = flop["clock_net"], flop["clock_driver"]
        print(f"  {name}: clock {net} from {driver}, scan in from {flop['from']}, "
              f"scan out to {flop['to']}, scan enable from {flop['enable']}")
        if net not in leaves or leaves[net] != {driver}:
            failures.append(f"{name} is clocked by {net}, which is no clock leaf of rev A")
        else:
            count = sum(1 for f in flops_a.values() if f["clock_net"] == net)
            print(f"    joins leaf {net}, which clocks {count} registers of rev A")
        before, after = flop["from"], flop["to"]
        if before in flops_a and flops_a[before]["to"] == after:
            print(f"    sits between {before} and {after}, neighbours in rev A's chain")
        elif before.startswith("port:scan_in") and after in flops_a and flops_a[after]["from"] == before:
            print(f"    heads a chain before {after}")
        elif after.startswith("port:scan_out") and before in flops_a and flops_a[before]["to"] == after:
            print(f"    ends a chain after {before}")
        else:
            failures.append(f"{name} is not between two neighbours of a rev-A scan chain "
                            f"(from {before}, to {after})")
        if enables.get(flop["enable"], 0) == 0:
            failures.append(f"{name} takes scan enable from {flop['enable']}, which no rev-A register uses")

    # every other register keeps its leaf and its place in the chain
    for name, flop in sorted(flops_a.items()):
        if name not in flops_b:
            continue
        now = flops_b[name]
        if now["clock_net"] != flop["clock_net"]:
            failures.append(f"{name} moved from clock leaf {flop['clock_net']} to {now['clock_net']}")
        for side in ("from", "to"):
            if now[side] != flop[side] and now[side] not in new_flops:
                failures.append(f"{name}'s scan {side} changed from {flop[side]} to {now[side]}")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"ECO CHECK FAIL: {level}, {len(failures)} findings")
        return 1
    print(f"ECO CHECK PASS: {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Delay, area and corner spread of the kit's buffers and delay cells, for the choice of hold cells.

Hold repair buys delay at the fast corner, and every ps that it buys costs the path's setup at the slow
corner its SS delay, and the block its area. For each single-input, single-output buffer or delay cell of
the given Liberty files (BUF* and HB*, every threshold flavor) this script reads the A-to-Y arc's
cell_rise and cell_fall tables at the FF and SS corners, interpolates them at one input slew and one
load, and prints the cell's area, its FF and SS delays (mean of rise and fall), the SS delay that each ps
bought at FF costs, and the area and the TT leakage that each ps bought at FF costs. The last line names
the cells whose FF delay comes at the least SS delay, the least area and the least leakage: a cell is kept
if no other cell is at least as good in all three figures and better in one.

    hold_cell_choice.py [--slew PS] [--load FF] LIBDIR

It fails if a table can't be read, a corner's file is missing, or no cell is found.
"""
import argparse
import glob
import gzip
import os
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if match is None:
        raise SystemExit(f"FAIL no {name} table")
    group = match.group(1)
    index_1 = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', group).group(1))
    index_2 = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', group).group(1))
    values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise SystemExit(f"FAIL {name} table shape")
    return index_1, index_2, rows


def interpolate(axis, value):
    for i in range(len(axis) - 1):
        if value <= axis[i + 1] or i == len(axis) - 2:
            return i, (value - axis[i]) / (axis[i + 1] - axis[i])
    raise SystemExit("FAIL axis of one point")


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i, u = interpolate(index_1, slew)
    j, v = interpolate(index_2, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def cells(text, slew, load):
    found = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*((?:BUF|HB)\w*)\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        following = re.search(r"\n\s*cell\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        area = float(re.search(r"\barea\s*:\s*([0-9.]+)", body).group(1))
        arc = re.search(r'related_pin\s*:\s*"A"\s*;(.*?)(?:related_pin|\Z)', body, re.S)
        if arc is None:
            raise SystemExit(f"FAIL {name}: no arc from A")
        delay = (lookup(table(arc.group(1), "cell_rise"), slew, load)
                 + lookup(table(arc.group(1), "cell_fall"), slew, load)) / 2
        # the state-independent leakage groups, in pW
        leakage = sum(float(value) for group, value in re.findall(
            r"leakage_power\s*\(\s*\)\s*\{((?:(?!\}).)*?value\s*:\s*([0-9.eE+-]+)(?:(?!\}).)*)\}", body, re.S)
            if "when" not in group) / 1000
        if leakage <= 0:
            raise SystemExit(f"FAIL {name}: no leakage")
        found[name] = (area, delay, leakage)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slew", type=float, default=20.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=1.5, help="load in fF")
    parser.add_argument("libdir")
    arguments = parser.parse_args()
    corners = {}
    for corner in ("FF", "SS", "TT"):
        paths = sorted(glob.glob(os.path.join(arguments.libdir, f"asap7sc7p5t_INVBUF_*VT_{corner}_nldm_220122.lib*")))
        if len(paths) != 3:
            print(f"FAIL {len(paths)} INVBUF files for {corner}, not one a flavor")
            return 1
        corners[corner] = {}
        for path in paths:
            corners[corner].update(cells(read(path), arguments.slew, arguments.load))
    names = sorted(corners["FF"])
    if not names or set(names) != set(corners["SS"]) or set(names) != set(corners["TT"]):
        print("FAIL the corners list different cells, or none")
        return 1
    rows = []
    print(f"# slew {arguments.slew} ps, load {arguments.load} fF; delays in ps, area in um2")
    print(f"# leakage at TT in nW, as the kit's Liberty gives it")
    print(f"{'cell':24s} {'area':>8s} {'ff_ps':>7s} {'ss_ps':>7s} {'leak_nw':>8s} {'ss_per_ff':>9s} {'area_per_ff':>11s} {'leak_per_ff':>11s}")
    for name in names:
        area, fast, _ = corners["FF"][name]
        slow = corners["SS"][name][1]
        leakage = corners["TT"][name][2]
        rows.append((name, area, fast, slow, slow / fast, area / fast, leakage, leakage / fast))
    for name, area, fast, slow, ratio, cost, leakage, leak_cost in sorted(rows, key=lambda row: row[4]):
        print(f"{name:24s} {area:8.4f} {fast:7.1f} {slow:7.1f} {leakage:8.3f} {ratio:9.2f} {cost:11.5f} {leak_cost:11.5f}")
    figures = (4, 5, 7)
    kept = [row for row in rows if not any(
        all(other[i] <= row[i] for i in figures) and any(other[i] < row[i] for i in figures) for other in rows)]
    print("HOLD-CELLS " + " ".join(row[0] for row in sorted(kept, key=lambda row: row[4])))
    return 0


if __name__ == "__main__":
    sys.exit(main())

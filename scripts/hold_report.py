#!/usr/bin/env python3
"""Hold cells of a flow by the repair round that added them and by the endpoints that they serve.

Each argument is LABEL=TABLE, a table that scripts/hold_cells.tcl wrote from one database, in the
order of the flow's stages. A cell is counted in the round of the first table that holds it, and in
the class that the last table gives it (the netlist of the last database). The report gives cells
and cell area for each class in each round, and the totals; a class is "several:..." where one
cell serves endpoints of several classes.

    hold_report.py REPORT LABEL=TABLE [LABEL=TABLE ...]

It fails if a table is missing, empty of its heading, or holds a line that it can't read.
"""
import sys


def read_table(path):
    cells = {}
    with open(path) as handle:
        heading = handle.readline()
        if not heading.startswith("# hold cells of "):
            raise SystemExit(f"FAIL {path}: not a hold cell table")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) not in (4, 5):
                raise SystemExit(f"FAIL {path}:{number}: unread line {line.strip()!r}")
            name, master, area, klass = fields[:4]
            cells[name] = (master, float(area), klass)
    return heading.strip(), cells


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    report_path = sys.argv[1]
    stages = []
    for argument in sys.argv[2:]:
        label, _, path = argument.partition("=")
        if not path:
            raise SystemExit(f"FAIL argument {argument!r} is not LABEL=TABLE")
        stages.append((label, path, *read_table(path)))
    final = stages[-1][3]
    round_of = {}
    for label, _, _, cells in stages:
        for name in cells:
            round_of.setdefault(name, label)
    lines = []
    for label, path, heading, cells in stages:
        lines.append(f"{heading[2:]}: {len(cells)} hold cells")
    rounds = [label for label, *_ in stages]
    table = {}
    masters = {}
    gone = 0
    for name, (master, area, klass) in final.items():
        key = (round_of[name], klass)
        count, total = table.get(key, (0, 0.0))
        table[key] = (count + 1, total + area)
        masters[master] = masters.get(master, 0) + 1
    for label, _, _, cells in stages[:-1]:
        gone += sum(1 for name in cells if name not in final)
    lines.append("")
    lines.append(f"{'round':<14s} {'class':<44s} {'cells':>6s} {'area_um2':>9s}")
    for label in rounds:
        keys = sorted((key for key in table if key[0] == label), key=lambda key: -table[key][0])
        for key in keys:
            lines.append(f"{label:<14s} {key[1]:<44s} {table[key][0]:6d} {table[key][1]:9.2f}")
        count = sum(table[key][0] for key in keys)
        area = sum(table[key][1] for key in keys)
        lines.append(f"{label:<14s} {'(round total)':<44s} {count:6d} {area:9.2f}")
    lines.append("")
    classes = sorted({key[1] for key in table})
    by_class = [(klass, sum(table[key][0] for key in table if key[1] == klass),
                 sum(table[key][1] for key in table if key[1] == klass)) for klass in classes]
    lines.append(f"{'all rounds':<14s} {'class':<44s} {'cells':>6s} {'area_um2':>9s}")
    for klass, count, area in sorted(by_class, key=lambda row: -row[1]):
        lines.append(f"{'':<14s} {klass:<44s} {count:6d} {area:9.2f}")
    lines.append(f"{'':<14s} {'(total)':<44s} {len(final):6d} {sum(cell[1] for cell in final.values()):9.2f}")
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if gone:
        lines.append(f"hold cells of earlier tables that the last one no longer holds: {gone}")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

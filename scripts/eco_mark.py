"""Marks and close-view area of an ECO's picture, from its report: eco_mark.py REPORT MARK_OUT MARGIN_UM"""
import re
import sys

report, mark, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
cells, nets, section = [], [], None
with open(report) as file:
    for line in file:
        heading = re.match(r"^(cells added|cells removed|nets rerouted|scan|endpoints)", line)
        if heading:
            section = heading.group(1)
            continue
        fields = line.split()
        if section == "cells added" and len(fields) == 4:
            cells.append((fields[0], float(fields[2]), float(fields[3])))
        elif section == "nets rerouted" and len(fields) == 1:
            nets.append(fields[0])
if not cells:
    sys.exit(f"eco_mark: no added cells in {report}")
with open(mark, "w") as file:
    for name, _, _ in cells:
        file.write(f"inst {name}\n")
    for name in nets:
        file.write(f"net {name}\n")
xs = [x for _, x, _ in cells]
ys = [y for _, _, y in cells]
print(f"{min(xs) - margin:.2f},{min(ys) - margin:.2f},{max(xs) + margin:.2f},{max(ys) + margin:.2f}")

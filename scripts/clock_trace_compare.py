"""Compare two clock traces of scripts/clock_trace.tcl: clock_trace_compare.py BEFORE.tsv AFTER.tsv"""
import statistics
import sys


def read(path):
    sinks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["sink", "arrival_ps", "slew_ps", "path"]:
            sys.exit(f"clock_trace_compare: {path} has no trace header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock_trace_compare: unread line in {path}: {line.strip()}")
            path_cells = [cell.split(":") for cell in fields[3].split()]
            sinks[fields[0]] = (float(fields[1]), float(fields[2]), path_cells)
    if not sinks:
        sys.exit(f"clock_trace_compare: {path} holds no sink")
    return sinks


before = read(sys.argv[1])
after = read(sys.argv[2])
common = sorted(set(before) & set(after))
print(f"sinks: {len(before)} before, {len(after)} after, {len(common)} in both")
for label, sinks in (("before", before), ("after", after)):
    times = [value[0] for value in sinks.values()]
    low = min(sinks, key=lambda name: sinks[name][0])
    high = max(sinks, key=lambda name: sinks[name][0])
    print(f"{label}: min {min(times):.1f} ps at {low}, max {max(times):.1f} ps at {high}, "
          f"spread {max(times) - min(times):.1f} ps")

# leaves by their arrival change, with the cells on their path whose master changed
leaves = {}
for name in common:
    leaf = after[name][2][0][0] if after[name][2] else "-"
    leaves.setdefault(leaf, []).append(after[name][0] - before[name][0])
print("")
print(f"{'leaf driver':48} {'sinks':>5} {'mean_ps':>8} {'min_ps':>8} {'max_ps':>8}  changed cells on the path")
ranked = sorted(leaves.items(), key=lambda item: statistics.mean(item[1]))
shown = ranked[:8] + ranked[-8:] if len(ranked) > 16 else ranked
for leaf, changes in shown:
    sample = next(name for name in common if after[name][2] and after[name][2][0][0] == leaf)
    masters_before = {cell: master for cell, master in before[sample][2]}
    changed = [f"{cell} {masters_before.get(cell, 'new')}->{master}" for cell, master in after[sample][2]
               if masters_before.get(cell) != master]
    print(f"{leaf:48} {len(changes):5d} {statistics.mean(changes):8.1f} {min(changes):8.1f} {max(changes):8.1f}  "
          f"{'; '.join(changed) if changed else '-'}")

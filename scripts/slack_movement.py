"""Hold slack movement between two endpoint lists of scripts/endpoint_slacks.tcl (before, after)."""
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            pin, slack, kind, start = line.rstrip("\n").split("\t")
            slacks[pin] = (float(slack), kind)
    return slacks


before, after = read(sys.argv[1]), read(sys.argv[2])
bound = float(sys.argv[3]) if len(sys.argv) > 3 else 30.0
for kind in ("port", "register"):
    moves = sorted(after[pin][0] - slack for pin, (slack, k) in before.items()
                   if k == kind and pin in after and slack < bound)
    if not moves:
        print(f"{kind}: no endpoint under {bound} ps in both lists")
        continue
    low = moves[0]
    tenth = moves[len(moves) // 10]
    print(f"{kind}: {len(moves)} endpoints under {bound} ps before; move after minus before: "
          f"worst {low:+.1f} ps, 10th percentile {tenth:+.1f} ps, median {moves[len(moves) // 2]:+.1f} ps")
missing = [pin for pin, (slack, k) in before.items() if slack < bound and pin not in after]
print(f"{len(missing)} endpoints under {bound} ps before are above the after list's bound or gone")

"""Drop by layer and region, and power by group, from the tables of scripts/ir_breakdown.tcl.

usage: ir_power_report.py TABLES POWER REPORT
       ir_power_report.py --groups CLASSES RUN REPORT
TABLES is the folder that scripts/ir_breakdown.tcl wrote for both rails, POWER the sign-off command's
power/instances.tsv and REPORT the file written. With --groups only the power table is written, from
the class table in CLASSES (scripts/instance_classes.tcl) and the sign-off command's folder RUN, whose
activity and macro Liberty give the SRAM clock pins a row of their own.
"""
import csv
import glob
import json
import re
import statistics
import sys
from collections import defaultdict

SUPPLY_MV = 700.0
LAYERS = ["M7", "M6", "M5", "M4", "M3", "M2", "M1"]
# each level's share of a tile's drop: the worst node of its lower layer less that of its upper layer
LEVELS = [
    ("M7 straps", None, "M7"),
    ("V6 and M6 straps", "M7", "M6"),
    ("V5 and M5 straps", "M6", "M5"),
    ("via stack M5 to M2", "M5", "M2"),
    ("M2 followpins, V1 and M1 rails", "M2", "M1"),
]
SRAM_LEVELS = LEVELS[:3] + [("V4 and SRAM M4 pins", "M5", "M4")]


def read_regions(folder):
    regions = {"sram": []}
    with open(f"{folder}/regions.txt") as file:
        for line in file:
            fields = line.split()
            if fields[0] == "sram":
                regions["sram"].append((fields[1], *map(float, fields[2:6])))
            else:
                regions[fields[0]] = tuple(map(float, fields[1:]))
    return regions


def read_tiles(folder, rail):
    tiles = defaultdict(dict)
    for layer in LAYERS:
        with open(f"{folder}/{rail}.{layer}.csv") as file:
            for row in csv.DictReader(file):
                key = (float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
                tiles[key][layer] = float(row["value (mV)"])
    if not tiles:
        sys.exit(f"no tiles for {rail}")
    return tiles


def overlaps(tile, box):
    return tile[0] < box[2] and box[0] < tile[2] and tile[1] < box[3] and box[1] < tile[3]


def split(drops, levels):
    shares = []
    for _, upper, lower in levels:
        if lower not in drops or (upper is not None and upper not in drops):
            return None
        shares.append(drops[lower] - (drops[upper] if upper else 0.0))
    return shares


def drop_section(out, folder, rail, regions):
    tiles = read_tiles(folder, rail)
    srams = [sram[1:] for sram in regions["sram"]]
    groups = {"cell": [], "sram": []}
    for tile, drops in tiles.items():
        kind = "sram" if any(overlaps(tile, box) for box in srams) else "cell"
        levels = SRAM_LEVELS if kind == "sram" else LEVELS
        shares = split(drops, levels)
        if shares is not None:
            groups[kind].append((tile, shares))
    for kind, levels, bottom in (("cell", LEVELS, "M1"), ("sram", SRAM_LEVELS, "M4")):
        rows = groups[kind]
        if not rows:
            sys.exit(f"{rail}: no {kind} tiles with every layer")
        title = "standard-cell tiles (to the M1 rails)" if kind == "cell" else "tiles over an SRAM (to its M4 pins)"
        out.append(f"{rail}, {title}: {len(rows)} tiles of 10.8 um, drop in mV")
        worst = sorted(rows, key=lambda row: -sum(row[1]))[:5]
        header = f"  {'level':34s}{'mean':>8s}" + "".join(f"{'(%.1f,%.1f)' % tile[:2]:>14s}" for tile, _ in worst)
        out.append(header)
        for index, (name, _, _) in enumerate(levels):
            mean = statistics.mean(shares[index] for _, shares in rows)
            out.append(f"  {name:34s}{mean:8.2f}" + "".join(f"{shares[index]:14.2f}" for _, shares in worst))
        mean_total = statistics.mean(sum(shares) for _, shares in rows)
        out.append(f"  {'total':34s}{mean_total:8.2f}" + "".join(f"{sum(shares):14.2f}" for _, shares in worst))
        out.append("")


def region_section(out, folder, rail, regions):
    low, high = regions["sram_column"]
    worst = {}
    sram_drops = {}
    with open(f"{folder}/{rail}.voltage.csv") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = (SUPPLY_MV - 1000 * volts) if rail == "VDD" else 1000 * volts
            name = row["Instance"].replace("\\", "")
            x = float(row["X location"])
            if any(name == sram[0] for sram in regions["sram"]):
                region = "SRAM column"
                sram_drops[name] = max(drop, sram_drops.get(name, 0.0))
            elif x < low:
                region = "member bands"
            elif x <= high:
                region = "SRAM column"
            else:
                region = "core zone"
            if region not in worst or drop > worst[region][0]:
                worst[region] = (drop, name)
    if len(worst) != 3:
        sys.exit(f"{rail}: no pins in some region")
    out.append(f"{rail}, worst pin by region (SRAM column x {low:.1f} to {high:.1f} um)")
    for region in ("member bands", "SRAM column", "core zone"):
        drop, name = worst[region]
        out.append(f"  {region:14s}{drop:7.2f} mV {100 * drop / SUPPLY_MV:5.2f}%  {name}")
    out.append("  SRAMs: " + ", ".join(f"{name.split('.')[0]} {drop:.2f}" for name, drop in sorted(sram_drops.items())))
    out.append("")


def power_section(out, folder, power_path, sram_mw, title="on the bench workload", pins=None):
    classes = {}
    with open(f"{folder}/instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            classes[row["instance"]] = row["class"]
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flavors = defaultdict(lambda: [0, 0.0])
    hold_flavors = defaultdict(lambda: [0, 0.0])
    with open(power_path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"]
            if name not in classes:
                sys.exit(f"power table names {name}, which the database lacks")
            group = groups[classes[name]]
            group[0] += 1
            group[1] += float(row["switching_w"]) * 1000
            group[2] += float(row["internal_w"]) * 1000
            group[3] += float(row["leakage_w"]) * 1000
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", row["cell"])
            if match and classes[name] != "physical":
                flavors[match.group(1)][0] += 1
                flavors[match.group(1)][1] += float(row["leakage_w"]) * 1000
                if classes[name] == "hold":
                    hold_flavors[match.group(1)][0] += 1
                    hold_flavors[match.group(1)][1] += float(row["leakage_w"]) * 1000
    srams = groups["sram"][0]
    names = [("clock_tree", "clock trees"), ("register", "registers"), ("clock_gate", "clock gates"),
             ("sram", "SRAM macros"), ("hold", "hold cells"), ("other", "other logic"), ("physical", "taps and fill")]
    if pins is not None:
        for key, label, count, internal in pins:
            groups[key] = [count, 0.0, internal, 0.0]
            groups["sram"][2] -= internal
        if groups["sram"][2] < 0:
            sys.exit("the SRAM clock pins draw more internal power than the SRAMs")
        at = names.index(("sram", "SRAM macros"))
        names[at:at + 1] = [(key, label) for key, label, _, _ in pins] + [("sram", "SRAM macros, other pins")]
    out.append(f"power by group at TT {title}, mW")
    out.append(f"  {'group':26s}{'cells':>8s}{'switching':>11s}{'internal':>10s}{'leakage':>9s}{'total':>9s}")
    total = 0.0
    for key, label in names:
        count, switching, internal, leakage = groups[key]
        total += switching + internal + leakage
        out.append(f"  {label:26s}{count:8d}{switching:11.3f}{internal:10.3f}{leakage:9.4f}{switching + internal + leakage:9.3f}")
    allowance = srams * sram_mw
    total += allowance
    out.append(f"  {'SRAM allowance':26s}{srams:8d}{'':11s}{'':10s}{'':9s}{allowance:9.3f}")
    out.append(f"  {'total':26s}{'':8s}{'':11s}{'':10s}{'':9s}{total:9.3f}")
    out.append("")
    out.append("standard-cell leakage by threshold flavor at TT, mW (taps and fill left out)")
    for flavor in ("R", "L", "SL"):
        count, leakage = flavors[flavor]
        hold_count, hold_leakage = hold_flavors[flavor]
        out.append(f"  {flavor:3s}{count:8d} cells {leakage:8.4f}   of them hold cells {hold_count:6d} {hold_leakage:8.4f}")
    out.append("")


def clock_pin_energy(run):
    """Energy of one edge on each SRAM clock pin, in pJ, from the macro Liberty of the power check."""
    for path in glob.glob(f"{run}/power/macro*.lib"):
        with open(path) as file:
            text = file.read()
        if "cell(fakeregfile_128x64)" not in text.replace(" ", ""):
            continue
        energy = {}
        for pin in ("rclk", "wclk"):
            block = re.search(r"pin\(%s\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            values = [float(value) for value in re.findall(r"[0-9.]+", " ".join(
                re.findall(r"(?:rise|fall)_power\(\w+\)\s*\{[^}]*values\s*\(([^)]*)\)", block.group(1))))]
            if len(values) < 2 or max(values) != min(values):
                sys.exit(f"{path}: {pin} energy {values} is not one figure")
            energy[pin] = values[0]
        return energy
    sys.exit(f"no fakeregfile_128x64 Liberty in {run}/power")


def clock_pins(classes_folder, run):
    energy = clock_pin_energy(run)
    with open(f"{classes_folder}/instances.tsv") as file:
        srams = [row["instance"] for row in csv.DictReader(file, delimiter="\t") if row["class"] == "sram"]
    rates = {}
    with open(f"{run}/activity/activity.tcl") as file:
        for line in file:
            match = re.match(r'set "::so::activity\((\S+)\.(rclk|wclk)\)" \{(\S+) ', line)
            if match:
                rates[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(3))
    rows = []
    for pin, key, label in (("rclk", "sram_rclk", "SRAM read clock pins"), ("wclk", "sram_wclk", "SRAM write clock pins")):
        missing = [name for name in srams if (name, pin) not in rates]
        if missing:
            sys.exit(f"no activity for {missing[0]}/{pin}")
        # one edge costs the Liberty energy, and the activity counts rising and falling edges
        internal = sum(rates[(name, pin)] for name in srams) * energy[pin] * 1e-9
        rows.append((key, label, len(srams), internal))
    return rows


def groups_main(classes_folder, run, report_path):
    with open("signoff/aralia_foht.limits.toml") as file:
        sram_mw = float(re.search(r"macro_mw\.\w+ = ([0-9.]+)", file.read()).group(1))
    with open(f"{run}/report.json") as file:
        figures = json.load(file)["figures"]
    title = f"over {figures['workload_ns']:.1f} ns of the workload ({run})"
    out = []
    power_section(out, classes_folder, f"{run}/power/instances.tsv", sram_mw, title, clock_pins(classes_folder, run))
    out.append(f"sign-off command: power_mw {figures['power_mw']:.3f}, workload_ns {figures['workload_ns']:.1f}, "
               f"workload_energy_nj {figures['workload_energy_nj']:.1f}")
    with open(report_path, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    if sys.argv[1] == "--groups":
        groups_main(*sys.argv[2:5])
        return
    folder, power_path, report_path = sys.argv[1:4]
    with open("signoff/aralia_foht.limits.toml") as file:
        sram_mw = float(re.search(r"macro_mw\.\w+ = ([0-9.]+)", file.read()).group(1))
    regions = read_regions(folder)
    stride = int(regions["feed_stride"][0])
    fed = "every M7 strap" if stride == 1 else f"one M7 strap in {stride}"
    out = [f"drop and power: chip M8 pitch {regions['chip_pitch'][0]} um feeding {fed} of a rail, "
           f"{sram_mw} mW allowance per SRAM", ""]
    for rail in ("VDD", "VSS"):
        drop_section(out, folder, rail, regions)
        region_section(out, folder, rail, regions)
    power_section(out, folder, power_path, sram_mw)
    with open(report_path, "w") as file:
        file.write("\n".join(out))
    print("\n".join(out))


main()

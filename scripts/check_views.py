#!/usr/bin/env python3
"""Checks the hand-off views of aralia_foht against the routed layout.

usage: check_views.py PINS VIEWS REPORT
       check_views.py --self-test PINS VIEWS REPORT

PINS is the layout's outline and pin list written by scripts/view_pins.tcl from the final
database; VIEWS is the folder that flow/views.tcl writes. Checked:
  - the abstract (aralia_foht.lef): macro name, size equal to the die, the same signal pins
    with the same directions, the clock ports marked USE CLOCK, and each pin's shapes equal to
    the layout's, on the same layers and on the die's edge; supply pins VDD and VSS present as
    POWER and GROUND with the layout's shapes
  - the timing models (aralia_foht_slow.lib, aralia_foht_fast.lib): cell name, the same pins
    and directions, a clock attribute on each clock port, and the fast model faster than the
    slow one on every clock tree and clock-to-output arc (a model written with both corners
    loaded gets the slow delays in its fast view)
  - the netlist (6_final.v): the top module's ports and directions equal the layout's
Every failed item is a FAIL line and the script exits 1. A missing or unparsed file fails.
--self-test runs the same checks on copies with known defects (a pin moved, a pin dropped, a
fast model with the slow delays, a netlist port missing) and fails unless each is caught.
"""
import os
import re
import shutil
import sys
import tempfile

CLOCKS = ["clk_core", "clk_mgmt", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}
TOL = 0.0005  # um: the database unit is 1 nm


class Unparsed(Exception):
    pass


def read_pins(path):
    """die box and {name: (direction, [(layer, x0, y0, x1, y1)])} from view_pins.tcl"""
    die, pins, ended = None, {}, None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = tuple(float(w) for w in words[1:])
            elif words[0] == "pin" and len(words) == 8:
                name, direction, layer = words[1:4]
                entry = pins.setdefault(name, (direction, []))
                entry[1].append((layer,) + tuple(float(w) for w in words[4:]))
            elif words[0] == "end" and len(words) == 3:
                ended = (int(words[1]), int(words[2]))
            else:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    if die is None or ended is None:
        raise Unparsed(f"{path}: no die or end line")
    if ended[1] != sum(len(p[1]) for p in pins.values()):
        raise Unparsed(f"{path}: end line counts {ended[1]} shapes, file has {sum(len(p[1]) for p in pins.values())}")
    return die, pins


def read_lef(path):
    """macro name, size and {pin: (direction, use, [(layer, x0, y0, x1, y1)])}"""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise Unparsed(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Unparsed(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pname, pbody = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", pbody)
        use = re.search(r"USE (\w+) ;", pbody)
        shapes, layer = [], None
        for line in pbody.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                shapes.append((layer,) + tuple(float(w) for w in words[1:]))
            else:
                raise Unparsed(f"{path}: pin {pname}: {line.strip()}")
        if not direction or not shapes:
            raise Unparsed(f"{path}: pin {pname} without direction or shapes")
        pins[pname] = (direction.group(1).lower(), use.group(1).lower() if use else "signal", shapes)
    if not pins:
        raise Unparsed(f"{path}: no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_lib(path):
    """cell name and {pin: (direction, clock, {timing_type: [values]})} of a timing model"""
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)
    if not cell:
        raise Unparsed(f"{path}: no cell")
    pins = {}
    starts = [m for m in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for i, m in enumerate(starts):
        end = starts[i + 1].start() if i + 1 < len(starts) else len(text)
        body = text[m.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if not direction:
            raise Unparsed(f"{path}: pin {m.group(1)} without direction")
        clock = re.search(r"^\s*clock\s*:\s*true\s*;", body, re.M) is not None
        arcs = {}
        for timing in re.finditer(r"timing_type\s*:\s*(\w+)\s*;(.*?)(?=timing\(\)|\Z)", body, re.S):
            values = [float(v) for group in re.findall(r'values\s*\(([^)]*)\)', timing.group(2))
                      for v in group.replace('"', " ").replace(",", " ").replace("\\", " ").split()]
            if not values:
                raise Unparsed(f"{path}: pin {m.group(1)}: arc {timing.group(1)} without values")
            arcs.setdefault(timing.group(1), []).extend(values)
        pins[m.group(1)] = (direction.group(1), clock, arcs)
    if not pins:
        raise Unparsed(f"{path}: no pins")
    return cell.group(1), pins


def read_verilog_ports(path, top):
    """{port bit: direction} of the top module of a flat netlist"""
    ports = {}
    with open(path) as f:
        text = f.read()
    module = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        raise Unparsed(f"{path}: no module {top}")
    for m in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        direction = m.group(1)
        for name in m.group(5).split(","):
            name = name.strip()
            if m.group(2):
                high, low = int(m.group(3)), int(m.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unparsed(f"{path}: module {top} has no ports")
    return ports


def same_box(a, b):
    return a[0] == b[0] and all(abs(x - y) <= TOL for x, y in zip(a[1:], b[1:]))


def on_edge(box, die):
    _, x0, y0, x1, y1 = box
    return (abs(x0 - die[0]) <= TOL or abs(y0 - die[1]) <= TOL or
            abs(x1 - die[2]) <= TOL or abs(y1 - die[3]) <= TOL)


def check(pins_path, views, say):
    """runs every check; returns the number of failures"""
    failures = 0

    def result(ok, item, detail):
        nonlocal failures
        say(f"{'PASS' if ok else 'FAIL'} {item:<30} {detail}")
        if not ok:
            failures += 1

    die, layout = read_pins(pins_path)
    signals = {n: p for n, p in layout.items() if n not in SUPPLIES}

    # abstract
    name, size, lef = read_lef(os.path.join(views, "aralia_foht.lef"))
    result(name == "aralia_foht", "lef macro", name)
    width, height = die[2] - die[0], die[3] - die[1]
    result(abs(size[0] - width) <= TOL and abs(size[1] - height) <= TOL and die[0] == 0 and die[1] == 0,
           "lef size", f"{size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um from ({die[0]}, {die[1]})")
    lef_signals = {n: p for n, p in lef.items() if p[1] not in ("power", "ground")}
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    result(not missing and not extra, "lef pins",
           f"{len(lef_signals)} signal pins, layout {len(signals)}; missing {missing[:5]}, extra {extra[:5]}")
    wrong_direction = sorted(n for n in set(signals) & set(lef_signals) if lef_signals[n][0] != signals[n][0])
    result(not wrong_direction, "lef directions", f"{len(wrong_direction)} differ {wrong_direction[:5]}")
    wrong_shape = []
    for n in sorted(set(signals) & set(lef_signals)):
        a, b = sorted(lef_signals[n][2]), sorted(signals[n][1])
        if len(a) != len(b) or not all(same_box(x, y) for x, y in zip(a, b)):
            wrong_shape.append(n)
    result(not wrong_shape, "lef pin shapes", f"{len(wrong_shape)} pins differ from the layout {wrong_shape[:5]}")
    not_clock = [c for c in CLOCKS + ["scan_clk"] if c not in lef or lef[c][1] != "clock"]
    result(not not_clock, "lef clock pins", f"USE CLOCK missing on {not_clock}")
    off_edge = sorted(n for n, p in lef_signals.items() if not all(on_edge(s, die) for s in p[2]))
    result(not off_edge, "lef pins on the edge", f"{len(off_edge)} pins not on the die edge {off_edge[:5]}")
    for supply, use in SUPPLIES.items():
        ok = supply in lef and lef[supply][1] == use and supply in layout
        if ok:
            a, b = sorted(lef[supply][2]), sorted(layout[supply][1])
            ok = len(a) == len(b) and all(same_box(x, y) for x, y in zip(a, b))
        result(ok, f"lef supply {supply}", f"use {lef[supply][1] if supply in lef else 'absent'}, "
               f"{len(lef[supply][2]) if supply in lef else 0} shapes, layout "
               f"{len(layout[supply][1]) if supply in layout else 0}")

    # timing models
    models = {}
    for corner in ("slow", "fast"):
        cell, lib = read_lib(os.path.join(views, f"aralia_foht_{corner}.lib"))
        models[corner] = lib
        result(cell == "aralia_foht", f"lib {corner} cell", cell)
        # the timing model writer lists the supplies as plain pins; they may stand only without arcs
        supplies = sorted(n for n in SUPPLIES if n in lib)
        with_arcs = [n for n in supplies if lib[n][2]]
        result(not with_arcs, f"lib {corner} supplies", f"listed as pins {supplies}, with timing arcs {with_arcs}")
        missing = sorted(set(signals) - set(lib))
        extra = sorted(set(lib) - set(signals) - set(SUPPLIES))
        result(not missing and not extra, f"lib {corner} pins",
               f"{len(set(lib) - set(SUPPLIES))} signal pins, layout {len(signals)}; missing {missing[:5]}, extra {extra[:5]}")
        wrong_direction = sorted(n for n in set(signals) & set(lib) if lib[n][0] != signals[n][0])
        result(not wrong_direction, f"lib {corner} directions", f"{len(wrong_direction)} differ {wrong_direction[:5]}")
        not_clock = [c for c in CLOCKS if c not in lib or not lib[c][1]]
        result(not not_clock, f"lib {corner} clocks", f"clock attribute missing on {not_clock}")
    slower = []
    compared = 0
    for n in sorted(set(models["slow"]) & set(models["fast"])):
        for arc in ("max_clock_tree_path", "rising_edge"):
            slow, fast = models["slow"][n][2].get(arc), models["fast"][n][2].get(arc)
            if slow is None and fast is None:
                continue
            compared += 1
            if slow is None or fast is None or max(fast) >= max(slow):
                slower.append(f"{n} {arc}")
    result(compared > 0 and not slower, "lib fast below slow",
           f"{compared} clock tree and clock-to-output arcs compared, {len(slower)} not faster in the fast model {slower[:3]}")

    # netlist
    ports = read_verilog_ports(os.path.join(views, "6_final.v"), "aralia_foht")
    ports = {n: d for n, d in ports.items() if n not in SUPPLIES}
    missing = sorted(set(signals) - set(ports))
    extra = sorted(set(ports) - set(signals))
    wrong_direction = sorted(n for n in set(signals) & set(ports) if ports[n] != signals[n][0])
    result(not missing and not extra and not wrong_direction, "netlist ports",
           f"{len(ports)} port bits, layout {len(signals)}; missing {missing[:5]}, extra {extra[:5]}, "
           f"direction differs {wrong_direction[:5]}")
    return failures


def self_test(pins_path, views, say):
    """each known defect must make the check fail"""
    def mutate(tmp, name, old, new, count=1):
        path = os.path.join(tmp, name)
        text = open(path).read()
        if old not in text or old == new:
            raise Unparsed(f"self-test: '{old[:40]}' not in {name}, or left as it is")
        open(path, "w").write(text.replace(old, new, count))

    lef = open(os.path.join(views, "aralia_foht.lef")).read()
    first_rect = re.search(r"PIN clk_core\b.*?(\bRECT\s[^;]*;)", lef, re.S).group(1)
    moved = re.sub(r"RECT\s+([\d.]+)", lambda m: f"RECT  {float(m.group(1)) + 0.048:g}", first_rect, 1)
    dropped_pin = re.search(r"^  PIN (ft_in\[0\])\s*$.*?^  END ft_in\[0\]\s*$\n", lef, re.M | re.S).group(0)
    slow_lib = open(os.path.join(views, "aralia_foht_slow.lib")).read()
    # each defect names the item that must fail on it
    defects = [
        ("a pin moved in the abstract", "lef pin shapes", lambda t: mutate(t, "aralia_foht.lef", first_rect, moved)),
        ("a pin dropped from the abstract", "lef pins", lambda t: mutate(t, "aralia_foht.lef", dropped_pin, "")),
        ("a fast model with the slow delays", "lib fast below slow",
         lambda t: open(os.path.join(t, "aralia_foht_fast.lib"), "w").write(
             slow_lib.replace("aralia_foht_slow", "aralia_foht_fast"))),
        ("a netlist port missing", "netlist ports", lambda t: mutate(t, "6_final.v", " input clk_core;", " wire clk_core;")),
    ]
    lines = []
    missed = check(pins_path, views, lines.append)
    say(f"{'PASS' if not missed else 'FAIL'} self-test: the views as written: {missed} items fail")
    for title, item, apply in defects:
        with tempfile.TemporaryDirectory() as tmp:
            for f in ("aralia_foht.lef", "aralia_foht_slow.lib", "aralia_foht_fast.lib", "6_final.v"):
                shutil.copy(os.path.join(views, f), tmp)
            apply(tmp)
            lines = []
            check(pins_path, tmp, lines.append)
            failed = [l[5:35].strip() for l in lines if l.startswith("FAIL")]
            caught = item in failed
            say(f"{'PASS' if caught else 'FAIL'} self-test: {title}: {item} "
                + ("fails" if caught else "does not fail") + f" (failing: {failed})")
            missed += not caught
    return missed


def main():
    args = sys.argv[1:]
    selftest = args[:1] == ["--self-test"]
    if selftest:
        args = args[1:]
    if len(args) != 3:
        print(__doc__)
        return 2
    pins_path, views, report_path = args
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as report:
        def say(text):
            print(text)
            report.write(text + "\n")
        name = "check_views self-test" if selftest else "check_views"
        try:
            failures = self_test(pins_path, views, say) if selftest else check(pins_path, views, say)
        except (Unparsed, OSError, ValueError, AttributeError) as error:
            say(f"FAIL {name}: {error}")
            say(f"{name}: failed")
            return 1
        say(f"{name}: {failures} failed" if failures else f"{name}: passed")
        return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

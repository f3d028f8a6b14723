#!/usr/bin/env python3
"""Checks the hand-off views of aralia_foht against the routed layout.

usage: check_views.py PINS VIEWS REPORT
       check_views.py --self-test PINS VIEWS REPORT

PINS is the layout's outline and pin list written by scripts/view_pins.tcl from the final
database, and VIEWS is the folder that flow/views.tcl writes. Every failed item is a FAIL line
and the script exits 1. A missing file, or a line that the readers cannot parse, fails.
--self-test runs the same checks on copies with known defects and fails unless each is caught.
"""
import os
import re
import shutil
import sys
import tempfile

CLOCKS = ["clk_core", "clk_mgmt", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"]
RESETS = ["rst_core_n", "rst_mgmt_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
TOL = 0.0005  # um: the database unit is 1 nm

# timing models by mode: file name, clock ports, and the inputs without a setup and hold pair, each
# with the arcs that it must have instead (setup, hold) and the reason
MODELS = {
    "func": ("aralia_foht", CLOCKS, [
        (RESETS, True, False, "asynchronous, bounded by set_max_delay to its synchronizers, no hold relation"),
        (["test_mode", "scan_en"], False, False, "held at 0 by case analysis"),
        (["scan_clk"], False, False, "not a clock in func, test_mode at 0 keeps it from every register"),
    ]),
    "shift": ("aralia_foht_shift", ["scan_clk"], [
        (RESETS, True, False, "asynchronous, bounded by set_max_delay to its synchronizers, no hold relation"),
        (["test_mode"], False, False, "held at 1 by case analysis"),
        (CLOCKS, False, False, "not a clock in shift, test_mode at 1 passes scan_clk in every clock mux"),
    ]),
}
VIEW_FILES = ["aralia_foht.lef", "6_final.v"] + [
    f"{MODELS[mode][0]}_{corner}.lib" for mode in MODELS for corner in ("slow", "fast")] + [
    f"aralia_foht_{mode}_{corner}.sdc" for mode in MODELS for corner in ("slow", "fast")]
SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")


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


LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
LIB_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')
LIB_SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^";]*?)\s*;?\s*$')


class LibGroup:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.simple, self.complex, self.groups = {}, [], []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def parse_liberty(path):
    """the group tree of a Liberty file; a line of any other form is an error"""
    root = LibGroup("root", "")
    stack = [root]
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip():
                continue
            group = LIB_GROUP.match(line)
            if group:
                child = LibGroup(group.group(1), group.group(2).strip())
                stack[-1].groups.append(child)
                stack.append(child)
                continue
            if line.strip() == "}":
                if len(stack) == 1:
                    raise Unparsed(f"{path}:{number}: unmatched closing brace")
                stack.pop()
                continue
            attribute = LIB_COMPLEX.match(line) or LIB_SIMPLE.match(line)
            if not attribute:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            if attribute.re is LIB_COMPLEX:
                stack[-1].complex.append((attribute.group(1), attribute.group(2)))
            else:
                stack[-1].simple[attribute.group(1)] = attribute.group(2).strip('"')
    if len(stack) != 1:
        raise Unparsed(f"{path}: group {stack[-1].kind} ({stack[-1].name}) not closed")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Unparsed(f"{path}: not one library group")
    return root.groups[0]


def read_lib(path):
    """a timing model's cell, pins with their arcs, supply pins and voltages"""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    cell = cells[0]
    voltages = {}
    for name, value in library.complex:
        if name == "voltage_map":
            words = [w.strip().strip('"') for w in value.split(",")]
            if len(words) != 2:
                raise Unparsed(f"{path}: voltage_map ({value})")
            voltages[words[0]] = float(words[1])
    pins = {}
    groups = [(g, None) for g in cell.find("pin")]
    for bus in cell.find("bus"):
        groups += [(g, bus.simple.get("direction")) for g in bus.find("pin")]
    for group, bus_direction in groups:
        direction = group.simple.get("direction", bus_direction)
        if direction is None:
            raise Unparsed(f"{path}: pin {group.name} without direction")
        arcs = []
        for timing in group.find("timing"):
            values = []
            for table in timing.groups:
                for name, value in table.complex:
                    if name == "values":
                        values += [float(v) for v in value.replace('"', " ").replace(",", " ").split()]
            if not values:
                raise Unparsed(f"{path}: pin {group.name}: arc {timing.simple.get('timing_type')} without values")
            arcs.append((timing.simple.get("timing_type", "combinational"), timing.simple.get("related_pin"), values))
        pins[group.name] = {"direction": direction, "clock": group.simple.get("clock") == "true", "arcs": arcs}
    if not pins:
        raise Unparsed(f"{path}: no pins")
    pg_pins = {g.name: (g.simple.get("pg_type"), g.simple.get("voltage_name")) for g in cell.find("pg_pin")}
    return {"cell": cell.name, "pins": pins, "pg_pins": pg_pins, "voltages": voltages,
            "nom_voltage": float(library.simple.get("nom_voltage", "nan"))}


def read_sdc_clocks(path):
    """{port: clock ports of its input or output delays} from a written SDC"""
    clock_ports, delays = {}, []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("create_clock"):
                m = re.match(r"create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]\s*$", line)
                if not m:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                clock_ports[m.group(1)] = m.group(2)
            elif line.startswith(("set_input_delay", "set_output_delay")):
                m = re.match(r"set_\w+_delay \S+ -clock \[get_clocks \{([^}]+)\}\] .*\[get_ports \{([^}]+)\}\]\s*$", line)
                if not m:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                delays.append((m.group(1), m.group(2).split()))
    if not clock_ports or not delays:
        raise Unparsed(f"{path}: no clocks or no port delays")
    found = {}
    for clock, ports in delays:
        if clock not in clock_ports:
            raise Unparsed(f"{path}: port delay against {clock}, which no create_clock defines")
        for port in ports:
            found.setdefault(port, set()).add(clock_ports[clock])
    return found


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
    for mode, (stem, clocks, listed) in MODELS.items():
        models = {}
        for corner in ("slow", "fast"):
            model = read_lib(os.path.join(views, f"{stem}_{corner}.lib"))
            sdc = read_sdc_clocks(os.path.join(views, f"aralia_foht_{mode}_{corner}.sdc"))
            models[corner] = model
            lib = model["pins"]
            title = f"lib {mode} {corner}"
            result(model["cell"] == "aralia_foht", f"{title} cell", model["cell"])

            plain = sorted(n for n in SUPPLIES if n in lib)
            wrong_supply = []
            for supply, pg_type in PG_TYPES.items():
                found_type, voltage_name = model["pg_pins"].get(supply, (None, None))
                voltage = model["voltages"].get(voltage_name)
                expected = model["nom_voltage"] if pg_type == "primary_power" else 0.0
                if found_type != pg_type or voltage is None or abs(voltage - expected) > 1e-6:
                    wrong_supply.append(f"{supply} {found_type} at {voltage} V")
            result(not plain and not wrong_supply, f"{title} supplies",
                   f"pg_pin {sorted(model['pg_pins'])}, voltage_map {model['voltages']}; "
                   f"plain pins {plain}, wrong {wrong_supply}")

            missing = sorted(set(signals) - set(lib))
            extra = sorted(set(lib) - set(signals))
            result(not missing and not extra, f"{title} pins",
                   f"{len(lib)} signal pins, layout {len(signals)}; missing {missing[:5]}, extra {extra[:5]}")
            wrong_direction = sorted(n for n in set(signals) & set(lib) if lib[n]["direction"] != signals[n][0])
            result(not wrong_direction, f"{title} directions", f"{len(wrong_direction)} differ {wrong_direction[:5]}")
            not_clock = [c for c in clocks if c not in lib or not lib[c]["clock"]]
            other_clock = sorted(n for n, p in lib.items() if p["clock"] and n not in clocks)
            result(not not_clock and not other_clock, f"{title} clocks",
                   f"clock : true wanted on {' '.join(clocks)}; missing on {not_clock}, extra on {other_clock}")

            # data inputs: a setup and a hold arc against each clock of the port's input delay
            reasons = {port: (setup, hold, reason) for ports, setup, hold, reason in listed for port in ports}
            paired, unpaired, wrong_listed, noted = 0, [], [], {}
            for port in sorted(n for n in lib if lib[n]["direction"] == "input" and n not in clocks):
                arcs = lib[port]["arcs"]
                setup = {related for kind, related, _ in arcs if kind in SETUP}
                hold = {related for kind, related, _ in arcs if kind in HOLD}
                others = {kind for kind, _, _ in arcs if kind not in SETUP + HOLD}
                if port in reasons:
                    want_setup, want_hold, reason = reasons[port]
                    if bool(setup) != want_setup or bool(hold) != want_hold or others:
                        wrong_listed.append(f"{port} setup {sorted(setup)} hold {sorted(hold)} other {sorted(others)}")
                    form = f"setup against {' '.join(sorted(setup))}, no hold" if setup else "no arcs"
                    noted.setdefault((form, reason), []).append(port)
                    continue
                wanted = sdc.get(port, set())
                if wanted and wanted <= setup and wanted <= hold:
                    paired += 1
                else:
                    unpaired.append(f"{port} (input delay on {sorted(wanted)}, setup {sorted(setup)}, hold {sorted(hold)})")
            result(not unpaired and not wrong_listed and paired > 0, f"{title} input arcs",
                   f"{paired} inputs with setup and hold against their clock, {sum(len(p) for p in noted.values())} "
                   f"listed without; lacking {len(unpaired)} {unpaired[:5]}, listed ones changed {wrong_listed[:5]}")
            for (form, reason), ports in noted.items():
                say(f"     {title} listed: {' '.join(ports)}: {form} ({reason})")

            unclocked = []
            for port in sorted(n for n in lib if lib[n]["direction"] == "output"):
                launch = {related for kind, related, _ in lib[port]["arcs"] if kind in CLOCK_TO_OUTPUT}
                wanted = sdc.get(port, set())
                if not wanted or not wanted <= launch:
                    unclocked.append(f"{port} (output delay on {sorted(wanted)}, arcs from {sorted(launch)})")
            result(not unclocked, f"{title} output arcs",
                   f"{len(unclocked)} outputs without a clock-to-output arc from their clock {unclocked[:5]}")

        slower = []
        compared = 0
        slow, fast = models["slow"]["pins"], models["fast"]["pins"]
        for n in sorted(set(slow) & set(fast)):
            for kind in ("max_clock_tree_path", "rising_edge"):
                slow_values = [v for k, _, values in slow[n]["arcs"] if k == kind for v in values]
                fast_values = [v for k, _, values in fast[n]["arcs"] if k == kind for v in values]
                if not slow_values and not fast_values:
                    continue
                compared += 1
                if not slow_values or not fast_values or max(fast_values) >= max(slow_values):
                    slower.append(f"{n} {kind}")
        result(compared > 0 and not slower, f"lib {mode} fast below slow",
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

    def group(text, head):
        found = re.search(r"^( *)%s \{\n.*?^\1\}\n" % re.escape(head), text, re.M | re.S)
        if not found:
            raise Unparsed(f"self-test: no group {head} in the timing model")
        return found.group(0)

    def plain_supplies(tmp):
        for supply in SUPPLIES:
            pg_pin = group(slow_lib, f"pg_pin ({supply})")
            indent = pg_pin[:len(pg_pin) - len(pg_pin.lstrip())]
            mutate(tmp, "aralia_foht_slow.lib", pg_pin,
                   f'{indent}pin("{supply}") {{\n{indent}  direction : input;\n{indent}  capacitance : 0.0000;\n{indent}}}\n')

    lef = open(os.path.join(views, "aralia_foht.lef")).read()
    first_rect = re.search(r"PIN clk_core\b.*?(\bRECT\s[^;]*;)", lef, re.S).group(1)
    moved = re.sub(r"RECT\s+([\d.]+)", lambda m: f"RECT  {float(m.group(1)) + 0.048:g}", first_rect, 1)
    dropped_pin = re.search(r"^  PIN (ft_in\[0\])\s*$.*?^  END ft_in\[0\]\s*$\n", lef, re.M | re.S).group(0)
    slow_lib = open(os.path.join(views, "aralia_foht_slow.lib")).read()
    fast_lib = open(os.path.join(views, "aralia_foht_fast.lib")).read()
    shift_lib = open(os.path.join(views, "aralia_foht_shift_slow.lib")).read()
    data_pin = group(fast_lib, 'pin("rx0_data[0]")')
    scan_clock = group(shift_lib, 'pin("scan_clk")')
    # each defect names the item that must fail on it
    defects = [
        ("a pin moved in the abstract", "lef pin shapes", lambda t: mutate(t, "aralia_foht.lef", first_rect, moved)),
        ("a pin dropped from the abstract", "lef pins", lambda t: mutate(t, "aralia_foht.lef", dropped_pin, "")),
        ("a fast model with the slow delays", "lib func fast below slow",
         lambda t: open(os.path.join(t, "aralia_foht_fast.lib"), "w").write(
             slow_lib.replace("aralia_foht_slow", "aralia_foht_fast"))),
        ("a netlist port missing", "netlist ports", lambda t: mutate(t, "6_final.v", " input clk_core;", " wire clk_core;")),
        ("VDD and VSS as plain input pins", "lib func slow supplies", plain_supplies),
        ("a data input without its hold arc", "lib func fast input arcs",
         lambda t: mutate(t, "aralia_foht_fast.lib", data_pin, data_pin.replace("hold_rising", "setup_rising"))),
        ("scan_clk not a clock in shift", "lib shift slow clocks",
         lambda t: mutate(t, "aralia_foht_shift_slow.lib", scan_clock, scan_clock.replace("      clock : true;\n", ""))),
        ("a line that the parser cannot read", "unparsed",
         lambda t: mutate(t, "aralia_foht_shift_slow.lib", "is_macro_cell : true;", "is_macro_cell true;")),
    ]
    lines = []
    missed = check(pins_path, views, lines.append)
    say(f"{'PASS' if not missed else 'FAIL'} self-test: the views as written: {missed} items fail")
    for title, item, apply in defects:
        with tempfile.TemporaryDirectory() as tmp:
            for f in VIEW_FILES:
                shutil.copy(os.path.join(views, f), tmp)
            apply(tmp)
            lines = []
            try:
                check(pins_path, tmp, lines.append)
            except Unparsed as error:
                lines.append(f"FAIL {'unparsed':<30} {error}")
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

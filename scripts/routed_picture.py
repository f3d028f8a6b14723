"""Picture of a routed DEF without its supply nets: routed_picture.py DEF PNG WIDTH [MARK AREA]

The SPECIALNETS section (rails and straps) is left out, so that the macros, the cells (registers coloured
by unit) and the signal and clock wiring show: M4 to M7 on the whole block, M2 to M7 in a close view.
MARK names a file of 'inst NAME', 'gate NAME' and 'net NAME' lines, drawn red, blue and black on top, and AREA
(x1,y1,x2,y2 in um) gives the close view.
"""
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

def_path, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
mark = sys.argv[4] if len(sys.argv) > 4 and sys.argv[4] else None
area = [float(v) for v in sys.argv[5].split(",")] if len(sys.argv) > 5 and sys.argv[5] else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]

# register name prefixes of each unit, and the layers that draw them
UNITS = [
    (r"g_member\[0\]", 240), (r"g_member\[1\]", 241), (r"g_member\[2\]", 242), (r"g_member\[3\]", 243),
    (r"u_group_aligner|sram_raddr|align", 244),
    (r"capture|grp_", 245),
    (r"u_overhead_unit|txf_|eco[0-9]+_", 246),
    (r"u_feedthrough|ft_", 247),
    (r"u_reg_port|reg_|cfg_|core_cfg", 248),
]
UNCLASSED = 249
MACRO = 237

with open(def_path) as file:
    text = file.read()
text, count = re.subn(r"\nSPECIALNETS \d+ ;.*?\nEND SPECIALNETS\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit(f"routed_picture: {def_path} has {count} SPECIALNETS sections")

# the marked nets and instances go to a DEF of their own, drawn as one more layer
marked_nets, marked_insts, marked_gates = set(), set(), set()
if mark:
    with open(mark) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("inst", "gate", "net"):
                sys.exit(f"routed_picture: unread line in {mark}: {line.strip()}")
            {"inst": marked_insts, "gate": marked_gates, "net": marked_nets}[fields[0]].add(fields[1].replace("\\", ""))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

with tempfile.TemporaryDirectory() as folder:
    plain = os.path.join(folder, "plain.def")
    with open(plain, "w") as file:
        file.write(text)
    layout = db.Layout()
    layout.read(plain, options)
    top = layout.top_cell()

    # marked wiring on top
    marked = layout.layer(250, 0)
    marked_cells = layout.layer(251, 0)
    marked_gate_cells = layout.layer(252, 0)
    if marked_nets:
        nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS\n", text, re.S).group(1)
        half = round(0.03 / layout.dbu)
        scale = 1000 * layout.dbu
        for entry in nets.split(";\n"):
            fields = entry.split()
            if len(fields) < 2 or fields[0] != "-" or fields[1].replace("\\", "") not in marked_nets:
                continue
            # each wire segment of the net's ROUTED and NEW paths as a thin box
            for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else round(int(x) / scale),
                                   previous[1] if y == "*" else round(int(y) / scale)))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    top.shapes(marked).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                     max(x1, x2) + half, max(y1, y2) + half))

    # cells as boxes, registers coloured by unit, macros dark
    sizes = {}
    for path in lefs:
        with open(path) as file:
            for macro, width_um, height_um in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.S):
                sizes[macro] = (round(float(width_um) / layout.dbu), round(float(height_um) / layout.dbu))
    scale = 1000 * layout.dbu
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS\n", text, re.S).group(1)
    for entry in components.split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1].replace("\\", ""), fields[2]
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place or master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        x, y = round(int(place.group(1)) / scale), round(int(place.group(2)) / scale)
        width_dbu, height_dbu = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width_dbu, height_dbu = height_dbu, width_dbu
        box = db.Box(x, y, x + width_dbu, y + height_dbu)
        layer = UNCLASSED
        for pattern, number in UNITS:
            if re.match(pattern, name):
                layer = number
                break
        if master.startswith("fakeregfile"):
            layer = MACRO
        top.shapes(layout.layer(layer, 0)).insert(box)
        if name in marked_insts:
            top.shapes(marked_cells).insert(box)
        if name in marked_gates:
            top.shapes(marked_gate_cells).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, True)
    view.add_missing_layers()
    view.max_hier()
    colors = {(20, 0): 0x909090, (30, 0): 0x2060c0, (40, 0): 0xc03030, (50, 0): 0x30a040, (60, 0): 0xe08000,
              (70, 0): 0x8040b0, (235, 0): 0x404040, (237, 0): 0x202020, (249, 0): 0xe0e0e0, (250, 0): 0x000000, (251, 0): 0xff0000, (252, 0): 0x0000ff,
              (240, 0): 0xf4b6b6, (241, 0): 0xb6d7f4, (242, 0): 0xb9e6b3, (243, 0): 0xf4dcae,
              (244, 0): 0xd9c2ef, (245, 0): 0xaee9e6, (246, 0): 0xf7a8d8, (247, 0): 0xd6d6a0, (248, 0): 0xc8c8c8}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        key = (node.source_layer, node.source_datatype)
        # the whole block shows its wiring from M4 up, since M2 and M3 cover the cells at this size
        node.visible = key in colors and (area is not None or key not in ((20, 0), (30, 0)))
        if key in colors:
            node.fill_color = colors[key]
            node.frame_color = colors[key]
            node.dither_pattern = 1 if key == (235, 0) else 0
            node.width = 0
        layers.next()
    if area:
        view.zoom_box(db.DBox(*area))
    else:
        view.zoom_fit()
    height = int(width * (area[3] - area[1]) / (area[2] - area[0])) if area else int(width * 1.2)
    view.save_image(image, width, height)
print(f"routed_picture: {image}")

"""Draws the placed instances of a DEF as a small PNG, coloured by unit.

usage: layout_picture.py DEF PNG [WIDTH_PIXELS]
The sizes of cells and macros come from the kit's LEF files.
"""
import glob
import os
import re
import struct
import sys
import zlib

import numpy

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# cell sizes in microns
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for lef in glob.glob(os.path.join(platform, "*.lef")):
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# colour by the unit that an instance belongs to, first match wins
colours = [
    (r"u_sram_", (90, 90, 90)),
    (r"g_member\[0\]", (31, 119, 180)),
    (r"g_member\[1\]", (255, 127, 14)),
    (r"g_member\[2\]", (44, 160, 44)),
    (r"g_member\[3\]", (214, 39, 40)),
    (r"u_group_aligner", (148, 103, 189)),
    (r"u_output_stage|^grp_|^capture", (140, 86, 75)),
    (r"u_overhead_unit|^txf_", (227, 119, 194)),
    (r"u_feedthrough|^ft_out", (23, 190, 207)),
    (r"u_reg_port|mgmt", (188, 189, 34)),
    (r"TAPCELL|FILL|DECAP", (225, 225, 225)),
    (r".", (170, 170, 200)),
]

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
macros = []
for entry in section.split(";"):
    found = placed.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    name = name.replace("\\", "")
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    colour = next(c for pattern, c in colours if re.search(pattern, name))
    x0 = int((int(x) / units - die[0]) * scale)
    y0 = int((int(y) / units - die[1]) * scale)
    x1 = max(x0 + 1, int((int(x) / units + w - die[0]) * scale))
    y1 = max(y0 + 1, int((int(y) / units + h - die[1]) * scale))
    image[height - y1:height - y0, x0:x1] = colour
    if master.startswith("fakeregfile"):
        macros.append((x0, y0, x1, y1))

# macro edges and the die outline
for x0, y0, x1, y1 in macros:
    image[height - y1:height - y0, [x0, x1 - 1]] = 0
    image[[height - y1, height - y0 - 1], x0:x1] = 0
image[[0, -1], :] = 0
image[:, [0, -1]] = 0

raw = b"".join(b"\x00" + row.tobytes() for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

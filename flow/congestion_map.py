# Congestion map from the global router's report

import os
import re
import struct
import sys
import zlib

report_path, def_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
scale = 3  # pixels per um

# Read the die and the macros from the DEF, and the macro sizes from their LEF
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {}
for macro in os.environ.get("FLOW_MACROS", "fakeram_256x128 fakeram_256x64").split():
    with open(os.path.join(platform, "lef", f"{macro}.lef")) as handle:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()
    sizes[macro] = (float(width), float(height))
macros = []
for name, master, x, y in re.findall(r"- (\S+) (fakeram_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
    width, height = sizes[master]
    macros.append((int(x) / units, int(y) / units, width, height))

# Add up the overflow of every congested cell of the routing grid
columns = int(die[2] * scale) + 1
rows = int(die[3] * scale) + 1
overflow = [[0.0] * columns for _ in range(rows)]
boxes = 0
total = 0
with open(report_path) as handle:
    amount = 0
    for line in handle:
        found = re.search(r"overflow:(\d+)", line)
        if found:
            amount = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(v) for v in found.groups())
        boxes += 1
        total += amount
        for row in range(int(y0 * scale), min(rows, int(y1 * scale) + 1)):
            for column in range(int(x0 * scale), min(columns, int(x1 * scale) + 1)):
                overflow[row][column] += amount
print(f"congestion_map: {boxes} congested grid cells, total overflow {total}")

# Draw white for no overflow, yellow to red for more, and the macros in grey
peak = max(max(row) for row in overflow) or 1
pixels = []
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        value = overflow[row][column]
        x = column / scale
        y = row / scale
        inside = any(mx <= x <= mx + mw and my <= y <= my + mh for mx, my, mw, mh in macros)
        if value > 0:
            level = min(1.0, value / peak)
            line += bytes((255, int(220 * (1 - level)), 0))
        elif inside:
            line += bytes((170, 170, 170))
        else:
            line += bytes((255, 255, 255))
    pixels.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion_map: wrote {png_path} ({columns} x {rows}), peak overflow {peak:.0f} per pixel")

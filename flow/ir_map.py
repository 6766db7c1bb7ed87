import argparse
import csv
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of a sign-off run with ir and power results")
parser.add_argument("--tile", type=float, default=4.0, help="tile size, um")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per tile")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--drop-max", type=float, default=5.0, help="drop at the top of the colour scale, %% of the supply")
parser.add_argument("--power-max", type=float, default=4.0, help="power density at the top of the colour scale, W/mm2")
parser.add_argument("--def", dest="def_file", help="DEF of the run, to spread each macro's power over its outline")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros")
parser.add_argument("--out", required=True, help="picture to write")
args = parser.parse_args()


def colour(value):
    # Blue through green and yellow to red, for 0 to 1.
    value = min(max(value, 0.0), 1.0)
    stops = ((0.0, (20, 30, 120)), (0.33, (30, 160, 60)), (0.66, (240, 220, 40)), (1.0, (200, 20, 20)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(grid, columns, lines, top):
    scale = int(args.scale)
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            value = grid.get((column, line))
            row.extend((0, 0, 0) * scale if value is None else colour(value / top) * scale)
        rows.extend([row] * scale)
    return rows


# VOLTAGES
# The worst terminal of each tile, on each rail.
places = {}
worst = {}
extent = [0.0, 0.0]
for rail in ("VDD", "VSS"):
    name = f"{args.run}/ir/{rail}.voltage.csv"
    try:
        reader = csv.DictReader(open(name))
    except OSError:
        sys.exit(f"no voltages in {name}")
    tiles = {}
    for row in reader:
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = args.volts - volts if rail == "VDD" else volts
        places.setdefault(row["Instance"].replace("\\", ""), (x, y))
        key = (int(x / args.tile), int(y / args.tile))
        tiles[key] = max(tiles.get(key, 0.0), 100.0 * drop / args.volts)
        extent = [max(extent[0], x), max(extent[1], y)]
    if not tiles:
        sys.exit(f"no terminals in {name}")
    worst[rail] = tiles

columns = int(extent[0] / args.tile) + 1
lines = int(extent[1] / args.tile) + 1
pictures = []
for rail, tiles in worst.items():
    pictures.append(draw(tiles, columns, lines, args.drop_max))
    print(f"{rail}: worst {max(tiles.values()):.2f}% in {len(tiles)} tiles")

# MACRO OUTLINES
sizes = {}
for lef in args.lef:
    for master, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(lef).read(), re.S):
        sizes[master] = (float(width), float(height))
outlines = {}
if args.def_file:
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
        if master in sizes:
            outlines[name.replace("\\", "")] = (int(x) / units, int(y) / units) + sizes[master]

# POWER DENSITY
# Hardened blocks carry their own grid and are left out. A macro's power is
# spread over its outline.
name = f"{args.run}/power/instances.tsv"
try:
    reader = csv.DictReader(open(name), delimiter="\t")
except OSError:
    sys.exit(f"no power in {name}")
density = {}
placed = 0.0
missing = 0.0
for row in reader:
    watts = float(row["total_w"])
    if row["cell"].startswith("qm_slice"):
        continue
    name = row["instance"].replace("\\", "")
    if name in outlines:
        x, y, width, height = outlines[name]
        keys = [(column, line) for column in range(int(x / args.tile), int((x + width) / args.tile) + 1)
                for line in range(int(y / args.tile), int((y + height) / args.tile) + 1)]
        for key in keys:
            density[key] = density.get(key, 0.0) + watts / len(keys) / (args.tile * args.tile) * 1e6
        placed += watts
        continue
    place = places.get(name)
    if place is None:
        missing += watts
        continue
    key = (int(place[0] / args.tile), int(place[1] / args.tile))
    density[key] = density.get(key, 0.0) + watts / (args.tile * args.tile) * 1e6
    placed += watts
if missing > 0.01 * placed:
    sys.exit(f"{missing * 1e3:.1f} mW of the top's power has no place")
pictures.insert(0, draw(density, columns, lines, args.power_max))
print(f"power: {placed * 1e3:.1f} mW placed, densest tile {max(density.values()):.2f} W/mm2")

# PICTURE
# Power density on top, then the drop on VDD and on VSS, with a white line
# between them.
width = columns * int(args.scale)
rows = []
for picture in pictures:
    if rows:
        rows.append([255] * 3 * width)
    rows.extend(picture)
write_png(args.out, width, len(rows), rows)

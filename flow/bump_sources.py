import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
parser.add_argument("--config", required=True, help="sign-off configuration whose sources are rewritten")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=100.0, help="bump pitch of one rail, um")
parser.add_argument("--origin", type=float, nargs=2, default=[10.0, 10.0], help="first VSS bump site, um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# STRAPS
# Upright straps of each rail on the bump layer, as x and the y span.
section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not section:
    sys.exit("no SPECIALNETS section")
straps = {}
for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(0), re.S | re.M):
    for x0, y0, x1, y1 in re.findall(rf"\b{args.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", net.group(2)):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1:
            straps.setdefault(net.group(1), []).append((int(x0) / units, int(y0) / units, int(y1) / units))
for rail in ("VDD", "VSS"):
    if not straps.get(rail):
        sys.exit(f"no {args.layer} straps on {rail}")

# BUMP SITES
# VSS sites lie on the lattice from the origin, and VDD sites are offset by
# half the pitch in both directions. Only sites whose whole pad lies on the
# die are taken.
half = args.pad / 2
sites = {"VSS": [], "VDD": []}
for rail, shift in (("VSS", 0.0), ("VDD", args.pitch / 2)):
    x = args.origin[0] + shift
    while x + half <= die[2]:
        y = args.origin[1] + shift
        while y + half <= die[3]:
            if x - half >= die[0] and y - half >= die[1]:
                sites[rail].append((x, y))
            y += args.pitch
        x += args.pitch

# POINTS
# Each pad is given as points along every strap of its rail under it.
lines = []
for rail in ("VDD", "VSS"):
    lines.append(f"sources.{rail} = [")
    for x, y in sites[rail]:
        points = []
        for strap_x, strap_y0, strap_y1 in sorted(straps[rail]):
            if abs(strap_x - x) > half:
                continue
            count = int(args.pad / args.step)
            for index in range(count):
                point_y = y - half + args.step * (index + 0.5)
                if strap_y0 <= point_y <= strap_y1:
                    points.append(f'["{args.layer}", {strap_x:.3f}, {point_y:.3f}]')
        if not points:
            sys.exit(f"{rail} bump at ({x}, {y}) covers no strap")
        lines.append("  " + ", ".join(points) + ",")
    lines.append("]")

config = open(args.config).read()
begin = "# BEGIN BUMP SOURCES"
end = "# END BUMP SOURCES"
if config.count(begin) != 1 or config.count(end) != 1:
    sys.exit(f"{args.config} needs one '{begin}' and one '{end}' line")
head, rest = config.split(begin + "\n")
_, tail = rest.split(end + "\n")
note = (f"# Written by flow/bump_sources.py (make bump-sources): {len(sites['VDD'])} VDD and "
        f"{len(sites['VSS'])} VSS bumps at a {args.pitch:g} um pitch, first VSS site at "
        f"({args.origin[0]:g}, {args.origin[1]:g}) um, {args.pad:g} um pads.\n")
open(args.config, "w").write(head + begin + "\n" + note + "\n".join(lines) + "\n" + end + "\n" + tail)
print(f"{args.config}: {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps")

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract with each occupied layer closed over the block")
parser.add_argument("--margin", type=float, default=0.072, help="space kept open on each side of a pin, um")
parser.add_argument("--depth", type=float, default=0.2, help="depth of the band along each edge that holds the pins, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))

# PINS ON THE NORTH AND SOUTH EDGES
# {layer: {"south": [(x0, x1)], "north": [(x0, x1)]}}
windows = {}
for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
    if "USE SIGNAL" not in match.group(2) and "USE CLOCK" not in match.group(2):
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2)):
        for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            if y0 <= 1e-6:
                edge = "south"
            elif y1 >= height - 1e-6:
                edge = "north"
            else:
                raise SystemExit(f"pin {match.group(1)} is on neither the north nor the south edge")
            windows.setdefault(layer, {"south": [], "north": []})[edge].append((x0 - args.margin, x1 + args.margin))


def merged(spans):
    spans = sorted(spans)
    out = []
    for x0, x1 in spans:
        if out and x0 <= out[-1][1]:
            out[-1] = (out[-1][0], max(out[-1][1], x1))
        else:
            out.append((x0, x1))
    return out


def between(spans):
    """The parts of the edge that hold no pin window."""
    out, start = [], 0.0
    for x0, x1 in merged(spans):
        if x0 > start:
            out.append((start, x0))
        start = max(start, x1)
    if start < width:
        out.append((start, width))
    return out


def rect(x0, y0, x1, y1):
    return f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"


# OBSTRUCTION WITH PIN WINDOWS
# The pin's own layer stays closed but for a window of the pin's width and
# margin, as deep as the band, in front of each pin. The margin is the
# spacing that the kit asks of wide metal on M5 (0.072 um). With the
# obstruction right up to the pin, every wire into it broke the spacing rule.
# The layers above and below stay closed, because the slice has wires of its
# own on them within the band, and the router shorted to them there.
def opened(match):
    layer = match.group(1)
    if layer not in windows:
        return match.group(0)
    body = rect(0, args.depth, width, height - args.depth)
    for x0, x1 in between(windows[layer]["south"]):
        body += rect(x0, 0, x1, args.depth)
    for x0, x1 in between(windows[layer]["north"]):
        body += rect(x0, height - args.depth, x1, height)
    return f"    LAYER {layer} ;\n{body}"


obs_start = text.index("  OBS")
obs = re.sub(r"    LAYER (\S+) ;\n\s*RECT\s+0 0 [\d.]+ [\d.]+ ;\n", opened, text[obs_start:])
with open(args.out, "w") as handle:
    handle.write(text[:obs_start] + obs)
print(f"wrote {args.out}: windows on {', '.join(sorted(windows))}")

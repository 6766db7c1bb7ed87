import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--inset", type=float, default=0.1, help="distance kept between the supply pins and the side edges, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.lef).read()
width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))


def trimmed(match):
    x0, y0, x1, y1 = map(float, match.groups())
    return f"RECT {max(x0, args.inset):.3f} {y0:.3f} {min(x1, width - args.inset):.3f} {y1:.3f} ;"


# The supply pins stop at the inset on both sides, where the obstruction
# also stops, so that a wire onto a signal pin at the edge keeps its spacing.
def supply(match):
    return re.sub(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", trimmed, match.group(0))


text = re.sub(r"PIN (VDD|VSS)\n.*?END \1", supply, text, flags=re.S)
with open(args.out, "w") as handle:
    handle.write(text)

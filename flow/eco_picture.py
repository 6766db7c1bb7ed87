import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--base-gds", required=True)
parser.add_argument("--eco-gds", required=True)
parser.add_argument("--lyp", required=True, help="the platform's layer properties, for the layer numbers")
parser.add_argument("--layers", nargs="+", required=True, help="the layers that the ECO may change, such as M2 V2 M3")
parser.add_argument("--margin", type=float, default=6.0, help="microns around the changed shapes")
parser.add_argument("--width", type=int, default=1200, help="pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

ADDED = 0xffe040
REMOVED = 0xff3030
CONTEXT = 0x505050
OUTLINE = 0xffffff

# LAYER NUMBERS
with open(args.lyp) as handle:
    numbers = {name: (int(number), int(datatype))
               for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing</name>", handle.read())}
missing = [name for name in args.layers if name not in numbers]
if missing:
    sys.exit(f"eco_picture: not in {args.lyp}: {' '.join(missing)}")


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for name in args.layers:
        index = layout.find_layer(*numbers[name])
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions[name] = region.merged()
    return layout.dbu, top.dbbox(), regions


dbu, die, base = flat_regions(args.base_gds)
_, _, eco = flat_regions(args.eco_gds)

# CHANGES
picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("eco")
added_layer = picture.layer(db.LayerInfo(1, 0))
removed_layer = picture.layer(db.LayerInfo(2, 0))
context_layer = picture.layer(db.LayerInfo(3, 0))
outline_layer = picture.layer(db.LayerInfo(4, 0))
changed = db.Region()
for name in args.layers:
    added = eco[name] - base[name]
    removed = base[name] - eco[name]
    top.shapes(added_layer).insert(added)
    top.shapes(removed_layer).insert(removed)
    top.shapes(context_layer).insert(base[name] & eco[name])
    changed += added + removed
if changed.is_empty():
    sys.exit("eco_picture: the two layouts do not differ on the given layers")
top.shapes(outline_layer).insert(die.to_itype(dbu))

# FRAME
target = changed.bbox().to_dtype(dbu).enlarged(args.margin)
height = round(args.width * target.height() / target.width())

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
# Patterns 0 and 1 of the viewer are a solid fill and a frame alone.
view.clear_layers()
for layer, color, width in ((3, CONTEXT, 1), (2, REMOVED, 1), (1, ADDED, 1), (4, OUTLINE, 2)):
    node = lay.LayerProperties()
    node.source = f"{layer}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if layer == 4 else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
print(f"eco_picture: {changed.count()} changed shapes in {target.width():.1f} x {target.height():.1f} um")

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True, help="the platform's layer properties")
parser.add_argument("--layers", nargs="+", required=True, help="layer names of the .lyp, such as M1, lowest drawn first")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of macros whose outline is drawn")
parser.add_argument("--label", nargs="*", default=[], help="PATTERN or PATTERN=TEXT on instance names")
parser.add_argument("--width", type=int, default=1200, help="pixels")
parser.add_argument("--oversampling", type=int, default=2)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The kit's colours are pastels close to white, which merge into one white
# area once wires are narrower than a pixel, so the layers shown take these.
PALETTE = {
    "M1": 0x2040b0,
    "M2": 0xa02828,
    "M3": 0x208838,
    "M4": 0xb07010,
    "M5": 0x1888a0,
    "M6": 0x902890,
    "M7": 0x888820,
    "M8": 0x8080ff,
    "M9": 0xff8060,
}
OUTLINE_COLOR = 0xffffff
LABEL_COLOR = 0xffff60
LABEL_PIXELS = 16
MARGIN_PIXELS = 4

# LAYOUT
view = lay.LayoutView()
view.set_config("drawing-workers", "4")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(args.gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
outline_layer = layout.layer(235, 0)

# MACRO OUTLINES
# The banks and register files are empty cells in the GDS, so their LEF
# size is drawn into them on the die area layer.
for path in args.macro_lef:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size is None or not layout.has_cell(name):
            continue
        origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)", body)
        left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
        box = db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))
        layout.cell(name).shapes(outline_layer).insert(box)

# FRAME
microns_per_pixel = top.dbbox().width() / (args.width - 2 * MARGIN_PIXELS)
target = top.dbbox().enlarged(MARGIN_PIXELS * microns_per_pixel)
height = round(args.width * target.height() / target.width())

# LABELS
# The generator's font has capitals only, so u_slice0 reads U_SLICE0.
label_layer = layout.layer(db.LayerInfo("labels"))
backing_layer = layout.layer(db.LayerInfo("label_backing"))
label_size = LABEL_PIXELS * microns_per_pixel
generator = db.TextGenerator.default_generator()
for entry in args.label:
    pattern, _, text = entry.partition("=")
    matches = [(instance.property(1), instance.dbbox()) for instance in top.each_inst()
               if fnmatch.fnmatchcase(instance.property(1) or "", pattern)]
    if not matches:
        parser.error(f"no instance matches {pattern}")
    if text:
        union = db.DBox()
        for _, box in matches:
            union += box
        matches = [(text, union)]
    for name, box in matches:
        glyphs = generator.text(name, layout.dbu, label_size)
        glyphs.move(box.center() / layout.dbu - glyphs.bbox().center())
        top.shapes(label_layer).insert(glyphs)
        top.shapes(backing_layer).insert(glyphs.bbox().enlarged(round(0.3 * label_size / layout.dbu)))

# LAYER PROPERTIES
# The last layer in the list is drawn on top.
view.load_layer_props(args.lyp, False)
sources = {}
for node in view.each_layer():
    words = node.name.split()
    if len(words) >= 5 and words[4] == "drawing":
        sources[words[3]] = node.source
missing = [name for name in args.layers if name not in sources]
if missing:
    parser.error(f"not in {args.lyp}: {' '.join(missing)}")


def add_layer(source, color, pattern, width=1):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for name in args.layers:
    add_layer(sources[name], PALETTE.get(name, 0x808080), 1)

# The kit's .lyt writes the die area to 235/0, which its .lyp does not list.
add_layer("235/0", OUTLINE_COLOR, 1, 2)
add_layer("label_backing", 0x000000, 0)
add_layer("labels", LABEL_COLOR, 0)

# IMAGE
view.max_hier()
view.save_image_with_options(args.out, args.width, height, 0, args.oversampling, 0, target, False)

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--work", required=True, help="folder for the run-time copy of the layer files")
parser.add_argument("--allow-empty", default="", help="glob of cells that may stay without layout")
parser.add_argument("--prefix-vias", action="store_true", help="prefix the DEF's via cells with the top's name")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# RUN-TIME TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# streamed from anywhere else loses its vias with a warning only. The copy
# names every LEF by its full path.
os.makedirs(args.work, exist_ok=True)
source_dir = os.path.dirname(os.path.abspath(args.tech))
with open(args.tech) as handle:
    text = handle.read()
lef_entries = "".join(f"<lef-files>{os.path.abspath(path)}</lef-files>" for path in args.lef)
text = re.sub(r"<lef-files>.*?</lef-files>", lef_entries, text, count=1, flags=re.S)
text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.abspath(args.work)}</base-path>", text)
tech_copy = os.path.join(args.work, os.path.basename(args.tech))
with open(tech_copy, "w") as handle:
    handle.write(text)
match = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
if match:
    with open(os.path.join(source_dir, match.group(1))) as src, open(os.path.join(args.work, match.group(1)), "w") as dst:
        dst.write(src.read())

technology = db.Technology()
technology.load(tech_copy)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2

# DEF WITH CELL LAYOUTS
# Cells come in as empty placeholders, and the library GDS fills them by name.
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The grid's via cells are named by their size, and a block's GDS can hold a
# via of the same name with other enclosures, which would take its place on
# reading. At the top, the cells drawn from the DEF take its name as a prefix.
if args.prefix_vias:
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not cell.is_empty() and not cell.is_ghost_cell():
            cell.name = f"{top.name}_{cell.name}"

for path in args.gds:
    layout.read(path)

# The library brings every cell, and only those placed are kept.
used = {top.cell_index()} | set(top.called_cells())
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not fnmatch.fnmatch(cell.name, args.allow_empty):
            missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

# Without time stamps the same inputs give the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top.write(args.out, save_options)
print(f"wrote {args.out}: top {top.name}, {len(top.called_cells())} cells below it")

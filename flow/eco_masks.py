import argparse
import re
import sys
import tomllib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the ECO's sign-off configuration, whose [frozen] layers are held")
parser.add_argument("--changes", required=True, help="the stage's record, whose masks line names the layers that the patch may change")
parser.add_argument("--lyp", required=True, help="the platform's layer properties, for the layer names")
parser.add_argument("--layers-only", action="store_true", help="only check that the configuration and the patch hold the same layers")
parser.add_argument("--base-def")
parser.add_argument("--eco-def")
parser.add_argument("--base-gds")
parser.add_argument("--eco-gds")
parser.add_argument("--out")
args = parser.parse_args()

may_change = None
with open(args.changes) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "masks":
            may_change = set(words[1:])
if not may_change:
    sys.exit(f"{args.changes}: no line of masks")

# LAYER NAMES
names = {}
with open(args.lyp) as handle:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", handle.read()):
        names[(int(number), int(datatype))] = name
stack = {name for name in names.values() if re.fullmatch(r"[MV][1-9]", name)}


# HELD LAYERS
# The configuration's [frozen] layers are held wire by wire at sign-off.
# Every other metal and via layer must be one that the patch may change, and
# the other way round, so that the compare below and sign-off hold the same
# masks.
def frozen_layers(path, seen=()):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = set(config.get("frozen", {}).get("layers", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            found |= frozen_layers(include, seen + (path,))
    return found


held = frozen_layers(args.config)
disagree = []
if held & may_change:
    disagree.append(f"the configuration holds {' '.join(sorted(held & may_change))}, which the patch may change")
if stack - may_change - held:
    disagree.append(f"the patch holds {' '.join(sorted(stack - may_change - held))}, which the configuration leaves out")
if held - stack:
    disagree.append(f"the configuration names {' '.join(sorted(held - stack))}, which are no metal or via layers")
if disagree:
    print(f"FAIL eco_masks: {args.config} and {args.changes} disagree: {'; '.join(disagree)}")
    sys.exit(1)
if args.layers_only:
    print(f"eco_masks: {args.config} holds {' '.join(sorted(held))}, and the patch may change {' '.join(sorted(may_change))}")
    sys.exit(0)
for name in ("base_def", "eco_def", "base_gds", "eco_gds", "out"):
    if getattr(args, name) is None:
        sys.exit(f"eco_masks: --{name.replace('_', '-')} is needed for the compare")


# CELLS
def components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for entry in match.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{path}: unread component entry: {entry.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[words[1]] = (words[2], place.groups()[1:] if place else None)
    return cells


base_cells = components(args.base_def)
eco_cells = components(args.eco_def)
added = sorted(set(eco_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(eco_cells))
kept = set(base_cells) & set(eco_cells)
resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
moved = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])

# MASKS
# Each layer is compared as the mask sees it, the cells' own shapes
# included, so a via's landing pad inside a cell pin changes nothing. The
# regions are kept in their hierarchy, which takes a top's compare from
# minutes to seconds, and refer to their layouts, which must stay open while
# the regions are used.
store = db.DeepShapeStore()
layouts = []


def masks(path):
    layout = db.Layout()
    layouts.append(layout)
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(db.RecursiveShapeIterator(layout, top, index), store)
    return regions


base = masks(args.base_gds)
eco = masks(args.eco_gds)

rows = []
held_changed = []
for key in sorted(set(base) | set(eco)):
    name = names.get(key, f"{key[0]}/{key[1]}")
    before = base.get(key, db.Region())
    after = eco.get(key, db.Region())
    difference = before ^ after
    changed = not difference.is_empty()
    allowed = name in stack and name not in held
    if changed and not allowed:
        held_changed.append(name)
    rows.append((f"{key[0]}/{key[1]}", name, difference.count(), difference.area() / 1e6,
                 "changed" if changed else "held", "may change" if allowed else "held"))

changed_layers = sorted({row[1] for row in rows if row[4] == "changed"})
cell_faults = len(added) + len(removed) + len(resized) + len(moved)
verdict = "PASS" if not held_changed and cell_faults == 0 else "FAIL"
summary = (f"{verdict} eco_masks: layers changed {' '.join(changed_layers) or 'none'}"
           f"{'; held layers changed ' + ' '.join(sorted(set(held_changed))) if held_changed else ''}; "
           f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")

with open(args.out, "w") as handle:
    handle.write(summary + "\n")
    handle.write(f"{'layer':<8} {'name':<6} {'shapes':>7} {'um2':>10}  {'result':<8} policy\n")
    for layer, name, differ, area, result, policy in rows:
        handle.write(f"{layer:<8} {name:<6} {differ:>7} {area:>10.4f}  {result:<8} {policy}\n")
    for label, cells in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in cells[:20]:
            handle.write(f"cell {label}: {name}\n")
print(summary)
sys.exit(0 if verdict == "PASS" else 1)

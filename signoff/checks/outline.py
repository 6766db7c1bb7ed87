#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = ("FILLER", "DECAP")


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale, count_y))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise CheckError(f"{path}: no ROW or COMPONENTS")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: unread or unplaced component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read of {section.group(1)}")
    return die, rows, components


# SLICE OUTLINE AND UTILIZATION
def slice_outline(args, lines, failures):
    die, rows, components = read_def(args.slice_def)
    sizes = read_lef_sizes(args.lef)
    # The rows are cut around the banks, so the core is their bounding box.
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core_width = max(x + width for x, _, width, _ in rows) - min(x for x, _, _, _ in rows)
    core_height = heights[-1] + row_height - heights[0]
    core_area = core_width * core_height
    used = 0.0
    spare = 0.0
    spares = 0
    for name, master, *_ in components:
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        used += width * height
        if name.startswith(args.spare_prefix):
            spare += width * height
            spares += 1
    width, height = die[2] - die[0], die[3] - die[1]
    args.slice_size = (width, height)
    ratio = height / width
    utilization = 100 * used / core_area
    without = 100 * (used - spare) / core_area
    lines.append(f"slice die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
                 f"cells and macros {used:.1f} um2, of which {spares} spare cells {spare:.1f} um2")
    lines.append(f"slice utilization {utilization:.2f}% with the spare cells, {without:.2f}% without, "
                 f"target {args.utilization:g}%")
    if abs(ratio - args.ratio) > args.ratio_tolerance:
        failures.append(f"height/width {ratio:.3f} outside {args.ratio:g} +- {args.ratio_tolerance:g}")
    if abs(utilization - args.utilization) > args.utilization_tolerance:
        failures.append(f"utilization {utilization:.1f}% outside {args.utilization:g} +- {args.utilization_tolerance:g}")
    return (f"slice height/width {ratio:.3f}, utilization {utilization:.1f}% with spares "
            f"({without:.1f}% without, target {args.utilization:g}%)")


# TOP CHANNELS
# The slices stand in one row, so a channel is the gap between neighbours.
def top_channels(args, lines, failures):
    die, rows, components = read_def(args.top_def)
    sizes = read_lef_sizes([args.slice_lef])
    if "qm_slice" not in sizes:
        raise CheckError(f"{args.slice_lef}: no size for qm_slice")
    width, height = sizes["qm_slice"]
    routed = getattr(args, "slice_size", None)
    if routed and max(abs(width - routed[0]), abs(height - routed[1])) > 0.001:
        failures.append(f"the top places a {width:.3f} x {height:.3f} um slice, the routed slice is "
                        f"{routed[0]:.3f} x {routed[1]:.3f} um")
    slices = sorted((x, y, orient, name) for name, master, x, y, orient in components if master == "qm_slice")
    if len(slices) != args.slices:
        raise CheckError(f"{args.top_def}: {len(slices)} slices placed, {args.slices} expected")
    for x, y, orient, name in slices:
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{name} is turned ({orient}), which this check does not measure")
    channels = [next_x - (x + width) for (x, *_), (next_x, *_) in zip(slices, slices[1:])]
    lines.append("channels " + ", ".join(f"{channel:.3f}" for channel in channels) + " um")
    widest = max(channels)
    if widest > args.channel:
        failures.append(f"channel {widest:.3f} um over {args.channel:g}")
    if min(channels) < 0:
        failures.append("slices overlap")
    return f"widest top channel {widest:.3f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--ratio-tolerance", type=float, default=0.05)
    parser.add_argument("--utilization", type=float, default=54)
    parser.add_argument("--utilization-tolerance", type=float, default=3)
    parser.add_argument("--channel", type=float, default=12)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    lines, failures, figures = [], [], []
    for part in (slice_outline, top_channels):
        try:
            figures.append(part(args, lines, failures))
        except (CheckError, OSError, ValueError) as error:
            failures.append(str(error))
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} outline: {', '.join(figures) or 'not measured'}"
    if failures:
        head += f" ({'; '.join(failures)})"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join([head] + lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


class CheckError(Exception):
    pass


# LEF: size, class and pin directions of each master
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "pins": {}}
            elif not macro:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[:1] == ["SIZE"]:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                masters[macro]["pins"][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                masters[macro]["pins"].pop(pin, None)
                pin = None
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    for name in ("spare_prefix", "macro_halo", "spare_mix", "spare_tie", "spare_row_min", "spare_channel_mouth"):
        if name not in settings:
            raise CheckError(f"{path}: no setting {name}")
    return settings


# DEF: placed components and the pins of every net
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section or not nets:
        raise CheckError(f"{path}: no UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: unread or unplaced component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read of {section.group(1)}")
    connections = {}
    count = 0
    for entry in re.split(r";\s*$", nets.group(2), flags=re.M):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise CheckError(f"{path}: unread net '{entry[:80]}'")
        count += 1
        net = match.group(1).replace("\\", "")
        head = entry.split("+", 1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections[(component.replace("\\", ""), pin)] = net
    if count != int(nets.group(1)):
        raise CheckError(f"{path}: {count} nets read of {nets.group(1)}")
    return components, connections


def box(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# CHANNELS
# As the flow finds them: a gap between two macros' halos narrower than
# spare_row_min. Within spare_channel_mouth of its ends no cluster may stand,
# unless the channel is shorter than both mouths.
def mouths(halos, row_min, mouth):
    boxes = []
    for west in halos:
        east = [other for other in halos if other[0] >= west[2] - 1e-6
                and min(west[3], other[3]) - max(west[1], other[1]) > 0]
        if not east:
            continue
        east = min(east, key=lambda other: other[0])
        low, high = max(west[1], east[1]), min(west[3], east[3])
        if 0 < east[0] - west[2] < row_min and 0 < 2 * mouth < high - low:
            boxes.append((west[2], low, east[0], low + mouth))
            boxes.append((west[2], high - mouth, east[0], high))
    return boxes


# Spares that a revision takes, with their roles, from its changes.txt.
def taken_spares(path):
    taken = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("spare "):
            words = line.split(None, 2)
            if len(words) < 3:
                raise CheckError(f"{path}: unread line '{line[:80]}'")
            taken[words[1]] = words[2]
    return taken


def level(name, def_path, settings_path, limit, masters, taken):
    settings = read_settings(settings_path)
    prefix = settings["spare_prefix"]
    components, connections = read_def(def_path)
    for master, *_ in components.values():
        if master not in masters or not masters[master]["size"]:
            raise CheckError(f"no LEF size for {master}")

    # CELLS BY KIND
    # A spare that the revision takes is a functional cell of the revision and
    # leaves its cluster.
    halos, functional, clusters = [], [], defaultdict(list)
    for instance, (master, x, y, orient) in components.items():
        outline = box(masters, master, x, y, orient)
        if instance in taken:
            functional.append(((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, instance))
        elif masters[master]["block"]:
            halo = float(settings["block_halo"]) if master == settings.get("block_master") else float(settings["macro_halo"])
            halos.append((outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo))
        elif instance.startswith(prefix):
            match = re.fullmatch(rf"{re.escape(prefix)}c(\d+)_([a-z0-9]+?)(?:_(\d+))?", instance)
            if not match:
                raise CheckError(f"{instance}: not a spare's name ({prefix}cNN_KIND_INDEX)")
            clusters[match.group(1)].append((instance, master, match.group(2), outline))
        elif not master.startswith(PHYSICAL_ONLY):
            functional.append(((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, instance))
    if not clusters:
        raise CheckError(f"{def_path}: no cells named {prefix}*")
    if not functional:
        raise CheckError(f"{def_path}: no functional cells")

    failures, lines = [], []
    for instance in sorted(taken):
        if instance not in components:
            failures.append(f"{name}: changes.txt takes {instance}, which the DEF lacks")
        elif not instance.startswith(prefix):
            failures.append(f"{name}: changes.txt takes {instance}, which is no spare")
        else:
            lines.append(f"{name}: used by the revision {instance} ({components[instance][0]}): {taken[instance]}")

    # MIX, TIES AND OPEN OUTPUTS
    # A cluster that an ECO has drawn on holds less than the mix, which is
    # only listed. More than the mix, or no tie cell, fails.
    mix = settings["spare_mix"]
    expected = Counter({words[1]: int(words[2]) for words in zip(mix[0::3], mix[1::3], mix[2::3])})
    expected["tielo"] = 1
    kinds = Counter()
    for cluster, cells in sorted(clusters.items()):
        found = Counter(kind for _, _, kind, _ in cells)
        kinds.update(found)
        if found - expected or not found["tielo"]:
            failures.append(f"{name}: cluster {cluster} holds {dict(found)}, not the mix and its tie cell")
        elif expected - found:
            lines.append(f"{name}: cluster {cluster} lacks {dict(expected - found)}")
        tie = f"{prefix}c{cluster}_tie"
        for instance, master, kind, _ in cells:
            for pin, direction in masters[master]["pins"].items():
                net = connections.get((instance, pin))
                if kind == "tielo" or direction == "INPUT":
                    if net != tie:
                        failures.append(f"{name}: {instance}/{pin} is on {net or 'no net'}, not {tie}")
                elif net:
                    failures.append(f"{name}: output {instance}/{pin} drives {net}")

    # KEEP-OUTS AND COVER
    keep_out = mouths(halos, float(settings["spare_row_min"]), float(settings["spare_channel_mouth"]))
    centres = {}
    for cluster, cells in sorted(clusters.items()):
        outlines = [outline for *_, outline in cells]
        centre = (sum((o[0] + o[2]) / 2 for o in outlines) / len(outlines),
                  sum((o[1] + o[3]) / 2 for o in outlines) / len(outlines))
        centres[cluster] = centre
        if any(overlap(outline, halo) for outline in outlines for halo in halos):
            failures.append(f"{name}: cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}) lies in a macro's halo")
        if any(zone[0] <= centre[0] <= zone[2] and zone[1] <= centre[1] <= zone[3] for zone in keep_out):
            failures.append(f"{name}: cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}) stands in a channel's mouth")
    spares = {instance: outline for cells in clusters.values() for instance, _, _, outline in cells}
    bins = defaultdict(list)
    for instance, outline in spares.items():
        for bx in range(int(outline[0] // 5), int(outline[2] // 5) + 1):
            for by in range(int(outline[1] // 5), int(outline[3] // 5) + 1):
                bins[(bx, by)].append(instance)
    for instance, (master, x, y, orient) in components.items():
        if instance in spares or instance in taken:
            continue
        outline = box(masters, master, x, y, orient)
        hits = {spare for bx in range(int(outline[0] // 5), int(outline[2] // 5) + 1)
                for by in range(int(outline[1] // 5), int(outline[3] // 5) + 1) for spare in bins.get((bx, by), ())
                if overlap(outline, spares[spare])}
        for spare in sorted(hits):
            failures.append(f"{name}: {instance} covers {spare}")

    # DISTANCE
    points = list(centres.items())
    distances = []
    for x, y, instance in functional:
        nearest = min(points, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        distances.append((math.hypot(nearest[1][0] - x, nearest[1][1] - y), instance, nearest[0]))
    distances.sort()
    farthest = distances[-1][0]
    p95 = distances[math.ceil(0.95 * len(distances)) - 1][0]
    if farthest > limit:
        beyond = sum(1 for distance, *_ in distances if distance > limit)
        failures.append(f"{name}: {beyond} cells farther than {limit:g} um from a cluster, "
                        f"{distances[-1][1]} {farthest:.1f} um")
    if p95 > limit:
        failures.append(f"{name}: 95th percentile {p95:.1f} um over {limit:g}")

    spare_count = sum(count for kind, count in kinds.items() if kind != "tielo")
    share = 100.0 * spare_count / len(functional)
    lines.append(f"{name}: {len(clusters)} clusters, {spare_count} spares and {kinds['tielo']} tie cells beside "
                 f"{len(functional)} functional cells ({share:.2f}%, {100.0 * sum(kinds.values()) / len(functional):.2f}% "
                 f"with the ties)")
    lines.append(f"{name}: by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for distance, instance, cluster in reversed(distances[-3:]):
        lines.append(f"{name}: {instance} {distance:.1f} um from cluster {cluster}")
    figure = f"{name} max {farthest:.1f} um, p95 {p95:.1f} um (limit {limit:g}), {len(clusters)} clusters, {share:.2f}% spares"
    if taken:
        figure += f", {len(taken)} used by the revision"
    return figure, lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", metavar=("NAME", "DEF", "SETTINGS", "LIMIT_UM"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", nargs=2, action="append", default=[], metavar=("NAME", "CHANGES"),
                        help="a revision's changes.txt for the level")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    figures, lines, failures = [], [], []
    try:
        masters = read_lefs(args.lef)
        changes = dict(args.changes)
        for name in changes:
            if name not in [level_name for level_name, *_ in args.level]:
                raise CheckError(f"changes.txt given for {name}, which is not checked")
        for name, def_path, settings, limit in args.level:
            try:
                taken = taken_spares(changes[name]) if name in changes else {}
                figure, more, missed = level(name, def_path, settings, float(limit), masters, taken)
            except (CheckError, OSError, ValueError, KeyError) as error:
                figure, more, missed = f"{name} not measured", [], [f"{name}: {error}"]
            figures.append(figure)
            lines += more
            failures += missed
    except (CheckError, OSError) as error:
        failures.append(str(error))
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} spare_distance: {'; '.join(figures) or 'not measured'}"
    if failures:
        head += f" ({'; '.join(failures[:3])}{'; ...' if len(failures) > 3 else ''})"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join([head] + failures + lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

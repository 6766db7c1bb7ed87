#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb
import numpy

# The sign-off cuts each window from a grid of about 10 um over the die's
# bounding box, and takes the shapes that touch the window plus 0.6 um.
WINDOW_UM = 10
MARGIN_UM = 0.6
PIN_DATATYPE = 251
METAL_LAYERS = {19, 20, 21, 96} | {10 * level for level in range(3, 10)} | {10 * level + 5 for level in range(2, 10)}
DECK_TIMEOUT_S = 1800
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class CheckError(Exception):
    pass


# SIGN-OFF REPORT
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        raise CheckError(f"{path}: the report has no drc check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the drc check did not run (status {check.get('status')})")
    items = check.get("items", [])
    errors = [item["name"] for item in items if item.get("status") == "error"]
    if errors:
        raise CheckError(f"{path}: the drc check could not judge {', '.join(errors)}")
    rules = sorted(item["name"][len("rule/"):] for item in items
                   if item["name"].startswith("rule/") and item.get("status") == "fail")
    others = [item["name"] for item in items if not item["name"].startswith("rule/") and item.get("status") != "pass"]
    sampled = None
    for note in check.get("notes", []):
        if match := SAMPLE_NOTE.search(note):
            sampled = int(match.group(1))
    return report.get("top"), rules, others, sampled


def window_files(run, sampled):
    folder = run / "drc"
    numbers = sorted(int(match.group(1)) for name in os.listdir(folder) if (match := WINDOW_FILE.match(name)))
    if not numbers:
        raise CheckError(f"{folder}: no window GDS")
    if sampled is not None and len(numbers) != sampled:
        raise CheckError(f"{folder}: {len(numbers)} window GDS files, but the report says the deck ran on {sampled}")
    missing = [f"window{number}.lyrdb" for number in numbers if not (folder / f"window{number}.lyrdb").is_file()]
    if missing:
        raise CheckError(f"{folder}: {len(missing)} windows have no marker database ({', '.join(missing[:5])})")
    return folder, numbers


# MARKERS
# The deck leaves one rule name blank and writes others twice, so the name is
# taken from the description where it is blank and halved where it repeats.
def rule_name(category):
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def read_markers(path, top, rules):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: {str(error)[:200]}")
    if database.top_cell_name != top:
        raise CheckError(f"{path}: top cell {database.top_cell_name}, expected {top}")
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        if rule not in rules:
            continue
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top:
            raise CheckError(f"{path}: a {rule} marker lies in cell {cell}, not in {top}")
        box = db.DBox()
        for value in item.each_value():
            if (part := value_box(value)) is not None:
                box += part
        if box.empty():
            raise CheckError(f"{path}: a {rule} marker has no shape")
        markers.append((rule, box))
    return markers


def inside(markers, box):
    return collections.Counter(rule for rule, marker in markers if marker.touches(box))


# WINDOW BOXES
def die_grid(outline):
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    return numpy.linspace(outline.left, outline.right, columns + 1), numpy.linspace(outline.bottom, outline.top, lines + 1)


# Every shape of a window GDS touches its window plus the margin, apart from
# the one tap cell that is copied in whole. The grid square that the most
# shapes touch is the window. A best under 90% of the shapes, or a runner-up
# within 90% of the best, is an error rather than a guess.
def locate(path, top, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(top):
        raise CheckError(f"{path}: no cell {top}")
    cell = layout.cell(top)
    boxes = [shape.dbbox() for index in layout.layer_indexes() for shape in cell.shapes(index).each()]
    if not boxes:
        raise CheckError(f"{path}: no shapes")
    edges = numpy.array([(box.left, box.bottom, box.right, box.top) for box in boxes])
    column = int(numpy.clip(numpy.searchsorted(xs, numpy.median(edges[:, [0, 2]].mean(axis=1))) - 1, 0, len(xs) - 2))
    line = int(numpy.clip(numpy.searchsorted(ys, numpy.median(edges[:, [1, 3]].mean(axis=1))) - 1, 0, len(ys) - 2))
    scores = []
    for i in range(max(column - 1, 0), min(column + 2, len(xs) - 1)):
        for j in range(max(line - 1, 0), min(line + 2, len(ys) - 1)):
            zone = (xs[i] - MARGIN_UM, ys[j] - MARGIN_UM, xs[i + 1] + MARGIN_UM, ys[j + 1] + MARGIN_UM)
            touching = (edges[:, 0] <= zone[2]) & (edges[:, 2] >= zone[0]) & (edges[:, 1] <= zone[3]) & (edges[:, 3] >= zone[1])
            scores.append((int(touching.sum()), i, j))
    scores.sort(reverse=True)
    best, i, j = scores[0]
    if best < 0.9 * len(boxes) or (len(scores) > 1 and scores[1][0] > 0.9 * best):
        raise CheckError(f"{path}: no grid square holds its shapes ({best} of {len(boxes)} at best)")
    return db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1])


def survey(folder, number, top, rules, xs, ys):
    markers = read_markers(folder / f"window{number}.lyrdb", top, rules)
    if not markers:
        return number, None, []
    return number, locate(folder / f"window{number}.gds", top, xs, ys), markers


# FULL LAYOUT
def read_layout(path, top):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CheckError(f"{path}: {str(error)[:200]}")
    if not layout.has_cell(top) or layout.cell(top).bbox().empty():
        raise CheckError(f"{path}: no cell {top} with shapes")
    return layout, layout.cell(top)


# Each line of the file is RULE LAYER DATATYPE WIDTH HEIGHT (um). The shape is
# put on a free spot near the middle of the window, so that it stays isolated.
def inject(path, layout, top, window, rules, work):
    placed = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        rule, layer, datatype, width, height = words[0], int(words[1]), int(words[2]), float(words[3]), float(words[4])
        if rule not in rules:
            continue
        indexes = [layout.find_layer(layer, kind) for kind in (datatype, PIN_DATATYPE)]
        target = layout.layer(layer, datatype)
        centre = window.center()
        spots = sorted(((dx * 0.1, dy * 0.1) for dx in range(-30, 31) for dy in range(-30, 31)), key=lambda spot: math.hypot(*spot))
        for dx, dy in spots:
            shape = db.DBox(centre.x + dx, centre.y + dy, centre.x + dx + width, centre.y + dy + height)
            probe = shape.enlarged(0.1, 0.1)
            if all(index is None or top.begin_shapes_rec_touching(index, probe).at_end() for index in indexes):
                top.shapes(target).insert(shape)
                placed.append(f"{rule} {shape}")
                break
    if not placed:
        raise CheckError(f"{path}: no line names a judged rule, or no free spot was found")
    layout.write(str(work / "injected.gds"))
    return placed


def cut(layout, top, box, path):
    clipped = layout.clip(top, box)
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    cell.copy_tree(clipped)
    layout.prune_cell(clipped.cell_index(), -1)
    cell.flatten(True)

    # Pin shapes count as metal, as they do in the sign-off's windows.
    for index in list(part.layer_indexes()):
        info = part.get_info(index)
        if info.datatype == PIN_DATATYPE and info.layer in METAL_LAYERS:
            cell.shapes(part.layer(info.layer, 0)).insert(cell.shapes(index))
    part.write(str(path))


# DECK
# The flow's deck asks for 8 threads. The work copy asks for one, so that four
# windows side by side stay within four cores. Nothing else is changed.
def write_deck(source, work):
    text = ElementTree.parse(source).findtext("text")
    if not text:
        raise CheckError(f"{source}: no deck text")
    deck = work / "deck.drc"
    deck.write_text(re.sub(r"^threads\(.*\)$", "threads(1)", text, flags=re.M))
    return deck


def run_deck(deck, clip, top, window, rules):
    report = clip.with_suffix(".lyrdb")
    log = clip.with_suffix(".log")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S,
                                    cwd=clip.parent, env=environment, check=False)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{clip.name}: the deck ran over {DECK_TIMEOUT_S} s")
    if result.returncode:
        raise CheckError(f"{clip.name}: klayout exited with {result.returncode}, see {log}")
    if not report.is_file():
        raise CheckError(f"{clip.name}: klayout wrote no {report.name}")
    return inside(read_markers(report, top, rules), window), time.monotonic() - start


def check(args):
    top, rules, others, sampled = read_report(args.run)
    folder, numbers = window_files(args.run, sampled)
    if not top:
        raise CheckError(f"{args.run / 'report.json'}: no top cell")
    lines = [f"not judged here: {name}" for name in others]
    if not rules:
        return f"PASS drc_windows: the drc check fails no rule, nothing to judge in {len(numbers)} windows", lines
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    deck = write_deck(args.deck, args.work)
    layout, full_top = read_layout(args.gds, top)
    xs, ys = die_grid(full_top.dbbox())

    # Sign-off's markers and window boxes
    with concurrent.futures.ProcessPoolExecutor(args.processes) as pool:
        jobs = [pool.submit(survey, folder, number, top, set(rules), xs, ys) for number in numbers]
        surveyed = sorted((job.result() for job in jobs), key=lambda survey: survey[0])
    judged = [(number, window, markers) for number, window, markers in surveyed if markers]
    if not judged:
        raise CheckError(f"the report fails {', '.join(rules)}, but no window database holds such a marker")

    # A bad input is judged on the window that it was put into alone.
    if args.inject:
        judged = judged[:1]
        placed = inject(args.inject, layout, full_top, judged[0][1], set(rules), args.work)
        lines += [f"injected into window{judged[0][0]}: {shape}" for shape in placed]

    # Grown clips, one deck a process
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.processes) as pool:
        for number, window, markers in judged:
            clip = args.work / f"window{number}.gds"
            cut(layout, full_top, window.enlarged(args.grow, args.grow), clip)
            # Markers count up to the margin around the window, because the
            # sign-off's windows reach that far and its own markers lie there.
            zone = window.enlarged(args.margin, args.margin)
            results[number] = pool.submit(run_deck, deck, clip, top, zone, set(rules))
        results = {number: job.result() for number, job in results.items()}

    totals = {rule: [0, 0] for rule in rules}
    failing, seconds = [], []
    for number, window, markers in judged:
        before = collections.Counter(rule for rule, _ in markers)
        after, spent = results[number]
        seconds.append(spent)
        for rule in sorted(set(before) | set(after)):
            totals[rule][0] += before.get(rule, 0)
            totals[rule][1] += after.get(rule, 0)
            place = f"({window.left:.3f}, {window.bottom:.3f}; {window.right:.3f}, {window.top:.3f})"
            lines.append(f"window{number} {place}: {rule} sign-off {before.get(rule, 0)}, grown {after.get(rule, 0)}")
        if after:
            failing.append(f"window{number}")
    summary = [f"{rule}: sign-off {counts[0]}, grown {counts[1]}" for rule, counts in totals.items()]
    lines = summary + lines
    lines.append(f"window boxes from the die's {len(xs) - 1} x {len(ys) - 1} grid, matched to each window GDS")
    lines.append(f"sign-off counts every marker of its window database, grown counts those within {args.margin:g} um of the window box")
    lines.append(f"deck {args.deck}, {max(seconds):.0f} s for the slowest window, {sum(seconds) / len(seconds):.0f} s on average")
    before_all = sum(counts[0] for counts in totals.values())
    after_all = sum(counts[1] for counts in totals.values())
    verdict = "FAIL" if failing else "PASS"
    head = (f"{verdict} drc_windows: {after_all} markers of {len(rules)} judged rules in {len(judged)} windows "
            f"grown by {args.grow:g} um (sign-off's windows: {before_all})")
    if failing:
        head += f", markers remain in {', '.join(failing[:8])}" + (f" and {len(failing) - 8} more" if len(failing) > 8 else "")
    return head, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--deck", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--grow", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=MARGIN_UM)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--inject", type=Path)
    parser.add_argument("--processes", type=int, default=4, help="decks run side by side, one thread each")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        head, lines = check(args)
    except (CheckError, OSError, RuntimeError, ValueError, IndexError, KeyError, TypeError) as error:
        head, lines = f"FAIL drc_windows: {error}", []
    except concurrent.futures.BrokenExecutor as error:
        head, lines = f"FAIL drc_windows: a worker died ({error})", []
    lines.append(f"{time.monotonic() - start:.0f} s in all")
    args.out.write_text("\n".join([head] + lines) + "\n")
    print(head)
    return 0 if head.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

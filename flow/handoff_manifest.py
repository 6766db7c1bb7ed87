#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import sys

import klayout.db


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def quoted(text):
    return json.dumps(str(text))


def verdict_line(report):
    if not os.path.exists(report):
        raise SystemExit(f"no sign-off report {report}: run the sign-off before the hand-off")
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r'\s*"verdict"\s*:', line):
                return number, line.strip()
    raise SystemExit(f"no verdict line in {report}")


def report_inputs(report):
    if not os.path.exists(report):
        return {}
    with open(report) as handle:
        return json.load(handle).get("inputs", {})


def report_check(report, check):
    if not os.path.exists(report):
        return "no report"
    with open(report) as handle:
        entry = json.load(handle).get("checks", {}).get(check)
    if entry is None:
        return "not run"
    items = entry.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    return f"{entry.get('status', 'unknown')}, {passed} of {len(items)} items"


def empty_cells(gds):
    layout = klayout.db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    return sorted(name for name in used if layout.cell(name).is_empty())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--database", nargs=2, action="append", metavar=("LEVEL", "FOLDER"), required=True,
                        help="folder of a level's final database")
    parser.add_argument("--read", nargs="+", required=True, help="files of the databases that the views were written from")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "REPORT"), required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the hand-off files")
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--read-back", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--revision", help="the revision that the databases carry")
    parser.add_argument("--revision-id", help="the value that ID reads on that revision")
    args = parser.parse_args()

    # NOTES
    notes = list(args.note)
    for path in args.files:
        if path.endswith(".gds"):
            empty = empty_cells(path)
            if empty:
                notes.append(f"{os.path.basename(path)}: cells without layout: {' '.join(empty)}")

    lines = [
        f"commit = {quoted(args.commit)}",
    ]
    if args.revision:
        lines += [f"revision = {quoted(args.revision)}", f"revision_id = {quoted(args.revision_id or 'not given')}"]
    lines += [
        f"date = {quoted(datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ'))}",
        "notes = [",
    ] + [f"  {quoted(note)}," for note in notes] + ["]", ""]

    # DATABASES AND THEIR SIGN-OFF RUNS
    folders = dict(args.database)
    for level, folder in args.database:
        lines += ["[[database]]", f"level = {quoted(level)}", f"folder = {quoted(folder)}"]
        for path in args.read:
            if os.path.dirname(path).startswith(folder.rstrip("/")):
                lines.append(f"{quoted(os.path.relpath(path, folder))} = {quoted(digest(path))}")
        lines.append("")

    for level, report in args.signoff:
        number, verdict = verdict_line(report)
        inputs = report_inputs(report)
        lines += ["[[signoff]]", f"level = {quoted(level)}", f"report = {quoted(report)}",
                  f"verdict_line = {number}", f"verdict = {quoted(verdict)}"]
        # The level's netlist against its reference netlist and against the RTL, which with the
        # flat netlist's own proof carry the hand-off back to the RTL.
        for check in ("equiv", "rtl"):
            lines.append(f"{check} = {quoted(report_check(report, check))}")
        # The run names its layout files by their path in the build that it judged.
        for name in ("13_final.def", "13_final.gds"):
            recorded = inputs.get(f"build/{level}/{name}")
            local = os.path.join(folders.get(level, ""), name)
            if recorded is None or not os.path.exists(local):
                lines.append(f"{quoted(name + '_matches_run')} = \"not known\"")
            else:
                lines.append(f"{quoted(name + '_matches_run')} = {str(digest(local) == recorded).lower()}")
        lines.append("")

    # FILES
    for path in args.files:
        lines += ["[[file]]", f"name = {quoted(os.path.basename(path))}", f"bytes = {os.path.getsize(path)}",
                  f"sha256 = {quoted(digest(path))}", ""]

    # CHECKS
    with open(args.equivalence) as handle:
        lines += ["[equivalence]", f"result = {quoted(handle.read().strip())}", ""]
    with open(args.read_back) as handle:
        results = [line.strip() for line in handle if line.strip()]
    lines += ["[sdc_read_back]", "results = ["] + [f"  {quoted(line)}," for line in results] + ["]", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

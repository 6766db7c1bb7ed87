#!/usr/bin/env python3
"""Static drop seen by a cell inside a slice.

A cell of a slice sees the top's drop at that slice's power pins plus the
slice's own drop. The sign-off command judges each level alone, so this
check adds the two from the voltage files of the two sign-off runs: for each
rail, the worst drop at any slice instance in the top's run plus the worst
drop anywhere in the slice's own run must stay within the limit. Both runs
must have taken their power from the same workload.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def voltages(path):
    """Rows of one voltage file: (instance, x, y, volts)."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unread header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: unread line {','.join(row)[:80]}")
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line {','.join(row)[:80]}")
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


def drop(net, supply, volts):
    """Drop in volts: below the supply on a power rail, above zero on a ground rail."""
    return supply - volts if net in POWER else volts


def workload(report_path):
    """The run whose activity gave the power, as the sign-off report names it."""
    if not report_path.is_file():
        raise CheckError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power")
    if not check:
        raise CheckError(f"{report_path} has no power check")
    window = "the whole run"
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            window = f"{match.group(1)} to {match.group(2)} ns"
    for item in check.get("items", []):
        if item.get("name") == "total":
            match = re.search(r" on the run (.+), mode \S+, corner ", item.get("text", ""))
            if match:
                return f"{match.group(1)} ({window})"
    raise CheckError(f"{report_path}: the power check names no run")


POWER = set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--slices", nargs="+", required=True, help="the slice instances of the top")
    parser.add_argument("--power", nargs="+", required=True, help="power rails")
    parser.add_argument("--ground", nargs="+", required=True, help="ground rails")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    POWER.update(args.power)

    lines = []
    failed = False
    worst = None
    try:
        top_run = workload(Path(args.top) / "report.json")
        slice_run = workload(Path(args.slice) / "report.json")
        lines.append(f"workload: top {top_run}, slice {slice_run}")
        if top_run != slice_run:
            raise CheckError(f"the top's power comes from {top_run} and the slice's from {slice_run}")
        for net in args.power + args.ground:
            top_rows = voltages(Path(args.top) / "ir" / f"{net}.voltage.csv")
            slice_rows = voltages(Path(args.slice) / "ir" / f"{net}.voltage.csv")
            at_pins = {}
            for name, x, y, volts in top_rows:
                if name in args.slices:
                    value = drop(net, args.supply, volts)
                    if name not in at_pins or value > at_pins[name][0]:
                        at_pins[name] = (value, x, y)
            missing = [name for name in args.slices if name not in at_pins]
            if missing:
                raise CheckError(f"{net}: no voltage for {' '.join(missing)} in the top's run")
            pin_name = max(at_pins, key=lambda name: at_pins[name][0])
            pin_drop, pin_x, pin_y = at_pins[pin_name]
            own_name, own_x, own_y, own_volts = max(slice_rows, key=lambda row: drop(net, args.supply, row[3]))
            own_drop = drop(net, args.supply, own_volts)
            total = 100.0 * (pin_drop + own_drop) / args.supply
            worst = total if worst is None else max(worst, total)
            verdict = "pass" if total <= args.limit else "FAIL"
            failed |= total > args.limit
            for name in args.slices:
                lines.append(f"{net}: top at {name} {100.0 * at_pins[name][0] / args.supply:.3f}%")
            lines.append(f"{net}: {verdict} {total:.3f}% (at most {args.limit}): top {100.0 * pin_drop / args.supply:.3f}% "
                         f"at {pin_name} ({pin_x:.1f}, {pin_y:.1f}) + slice {100.0 * own_drop / args.supply:.3f}% "
                         f"at {own_name} ({own_x:.1f}, {own_y:.1f})")
    except CheckError as error:
        lines.append(f"error: {error}")
        failed = True
    if failed or worst is None:
        head = "FAIL ir_sum: " + (f"worst {worst:.3f}%" if worst is not None else "not judged")
    else:
        head = f"PASS ir_sum: worst {worst:.3f}% (at most {args.limit})"
    text = "\n".join([head] + lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power and static drop of sign-off runs, by group, for the workload comparison.

Reads a top run and a slice run of the sign-off command (their report.json,
power/instances.tsv, activity/activity.tcl and ir/NET.voltage.csv) and prints
one block of figures: power by group, the share of cycles in which each
register file's read and write clocks are enabled, and each rail's drop at
the top, at the slices' power pins and inside the slice.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY = 0.7
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
ICG = re.compile(r"^ICG")
CLOCK_BUF = re.compile(r"^(clkbuf|clkload|rf_clk|clk_)")
RF_GATE = re.compile(r"::so::activity\((u_core\.(?:g_free\\\[(\d)\\\]\.u_free_list\.u_ram|u_list\.gen_bank\\\[(\d)\\\]\.u_bank\.u_rf)"
                     r"\.u_(read|write)_gate\.u_icg\.GCLK)\)\" \{(\S+) (\S+)\}")
CLOCK = re.compile(r"::so::activity\(clk\)\" \{(\S+) (\S+)\}")
BANK_NAMES = ["next lo", "next hi", "prev lo", "prev hi"]


def fail(message):
    sys.exit(f"power_figures: {message}")


def report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def workload(data, path):
    for item in data["checks"].get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = re.search(r"on the run (.+), mode \S+, corner ", item["text"])
            if match:
                return match.group(1)
    fail(f"{path}: no power total")


def groups(run, level):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    sums = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name, cell, total = row["instance"], row["cell"], float(row["total_w"])
            if cell.startswith("fakeregfile"):
                group = "register files"
            elif cell.startswith("fakeram"):
                group = "buffer banks"
            elif cell == "qm_slice":
                group = "slices"
            elif FLOP.match(cell):
                group = "flip-flops"
            elif ICG.match(cell) or CLOCK_BUF.match(name):
                group = "clock tree and gates"
            else:
                group = "other cells"
            sums[group] = sums.get(group, 0.0) + total
    return {group: 1000.0 * value for group, value in sums.items()}


def enables(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    clock = CLOCK.search(text)
    if not clock:
        fail(f"{path}: no activity for clk")
    clock_rate = float(clock.group(1))
    found = {}
    for match in RF_GATE.finditer(text):
        free, bank, port, rate = match.group(2), match.group(3), match.group(4), float(match.group(5))
        name = f"free list {free}" if free is not None else f"pointer {BANK_NAMES[int(bank)]}"
        found.setdefault(name, {})[port] = 100.0 * rate / clock_rate
    if len(found) != 8 or any(len(ports) != 2 for ports in found.values()):
        fail(f"{path}: found the clock gates of {len(found)} register files, not 8 with two each")
    return found


def voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        return [(row["Instance"], float(row["Voltage"])) for row in reader]


def drop(net, volts):
    return 100.0 * ((SUPPLY - volts) if net == "VDD" else volts) / SUPPLY


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    top, piece = Path(args.top), Path(args.slice)
    top_report, slice_report = report(top), report(piece)
    print(f"== {args.label}: top run {workload(top_report, top)}, slice run {workload(slice_report, piece)}")
    for name, data in (("top", top_report), ("slice", slice_report)):
        figures = data["figures"]
        print(f"{name}: power {figures['power_mw']:.1f} mW, macros {figures['macro_power_mw']:.1f} mW, "
              f"window {figures['workload_ns']:.0f} ns")
    top_groups = groups(top, "top")
    own = sum(value for group, value in top_groups.items() if group != "slices")
    print("top by group: " + ", ".join(f"{group} {value:.2f}" for group, value in sorted(top_groups.items()))
          + f"; top without the slices {own:.2f} mW")
    print("slice by group: " + ", ".join(f"{group} {value:.2f}" for group, value in sorted(groups(piece, "slice").items())))
    print("register-file clocks enabled (read / write, % of cycles): " + ", ".join(
        f"{name} {ports['read']:.1f} / {ports['write']:.1f}" for name, ports in sorted(enables(top).items())))
    for net in ("VDD", "VSS"):
        top_rows = voltages(top / "ir" / f"{net}.voltage.csv")
        slice_rows = voltages(piece / "ir" / f"{net}.voltage.csv")
        worst_top = max(drop(net, volts) for _, volts in top_rows)
        pins = {name: drop(net, volts) for name, volts in top_rows if name in SLICES}
        if len(pins) != len(SLICES):
            fail(f"{top}: {net} lacks a slice")
        inside = max(drop(net, volts) for _, volts in slice_rows)
        worst_pin = max(pins.values())
        print(f"{net}: top {worst_top:.2f}%, at the slices " + " ".join(f"{pins[name]:.2f}" for name in SLICES)
              + f" %, inside the slice {inside:.2f}%, sum {worst_pin + inside:.2f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "scan_shift", "mbist")
PATTERNS = []
SESSION_KEYS = ("top_parasitics", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
                "into_slice_setup_wns", "out_of_slice_setup_wns", "into_slice_hold_wns",
                "out_of_slice_hold_wns", "into_macro_setup_wns", "out_of_macro_setup_wns",
                "clock_sinks", "complete")


class CheckError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


# SESSION LOGS
# A session that reports figures can still have read a netlist or a SPEF only
# in part, so its log is searched for the messages that say so.
def log_faults(folder, mode, corner, patterns):
    log = folder / f"{mode}_{corner}.log"
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    faults = [line for line in log.read_text(errors="replace").splitlines()
              if any(pattern.search(line) for pattern in patterns)]
    if faults:
        raise CheckError(f"{log}: {len(faults)} faults, first '{faults[0][:120]}'")


def read_session(folder, mode, corner):
    log_faults(folder, mode, corner, PATTERNS)
    path = folder / f"{mode}_{corner}.txt"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}: unread line '{line}'")
        figures[words[0]] = number(words[1])
    missing = [key for key in SESSION_KEYS if key not in figures]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} (the session stopped early)")
    return figures


def read_arrivals(folder, mode, corner):
    path = folder / f"{mode}_{corner}.txt.clock"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    sinks, roots = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "sink":
            sinks[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] == "slice_root":
            roots.setdefault(words[1], []).append(float(words[3]))
        else:
            raise CheckError(f"{path}: unread line '{line}'")
    if not sinks or not roots:
        raise CheckError(f"{path}: no clock sinks or no slice clock pins")
    return sinks, roots


def worst(*values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


# FLAT TIMING
def flat(folder, limits):
    lines, failures = [], []
    setup, hold = [], []
    for mode in MODES:
        for corner in ("SS", "FF"):
            figures = read_session(folder, mode, corner)
            if not figures["top_parasitics"]:
                failures.append(f"{mode} {corner} without the top's parasitics")
            if corner == "SS":
                setup.append(figures["setup_wns"])
                lines.append(f"{mode} SS setup WNS {show(figures['setup_wns'])} TNS {show(figures['setup_tns'])} "
                             f"boundary into slices {show(figures['into_slice_setup_wns'])} "
                             f"out of slices {show(figures['out_of_slice_setup_wns'])}")
            else:
                hold.append(figures["hold_wns"])
                lines.append(f"{mode} FF hold WNS {show(figures['hold_wns'])} TNS {show(figures['hold_tns'])} "
                             f"boundary into slices {show(figures['into_slice_hold_wns'])} "
                             f"out of slices {show(figures['out_of_slice_hold_wns'])}")
    setup_wns, hold_wns = worst(*setup), worst(*hold)
    if setup_wns < 0:
        failures.append("setup misses")
    if hold_wns < 0:
        failures.append("hold misses")
    return f"setup WNS {show(setup_wns)} ps, hold WNS {show(hold_wns)} ps", lines, failures


# CLOCK TREE
def clock(folder, limits):
    lines, failures = [], []
    figures = read_session(folder, "func", "SS")
    if not figures["top_parasitics"]:
        failures.append("the top's tree has no parasitics")
    skews = {}
    for corner in ("SS", "FF"):
        sinks, roots = read_arrivals(folder, "func", corner)
        skews[corner] = max(sinks.values()) - min(sinks.values())
        if corner == "SS":
            insertion = max(sinks.values())
            top_tree = max(max(times) for times in roots.values())
            slice_tree = max(time - max(roots[name.split("/")[0]])
                             for name, time in sinks.items() if name.split("/")[0] in roots)
            late = max(sinks, key=sinks.get)
            early = min(sinks, key=sinks.get)
            lines.append(f"latest sink {late} {sinks[late]:.1f} ps, earliest {early} {sinks[early]:.1f} ps")
            lines.append(f"{len(sinks)} sinks of clk, {sum(len(times) for times in roots.values())} slice clock pins")
    skew = max(skews.values())
    checks = [("insertion", insertion, limits.insertion), ("skew", skew, limits.skew),
              ("top tree", top_tree, limits.top_tree), ("slice tree", slice_tree, limits.slice_tree)]
    for name, value, limit in checks:
        if value > limit:
            failures.append(f"{name} {value:.1f} ps over {limit:g}")
    lines.append(f"skew at SS {skews['SS']:.1f} ps, at FF {skews['FF']:.1f} ps")
    figure = (f"insertion {insertion:.1f} ps, skew {skew:.1f} ps, top tree {top_tree:.1f} ps, "
              f"slice tree {slice_tree:.1f} ps")
    return figure, lines, failures


# MACRO PATHS
CLASSES = (("bank_write_setup_wns", "slice bank write (address, data, enables)"),
           ("bank_read_setup_wns", "slice bank read data"),
           ("pointer_read_to_queue_setup_wns", "pointer register file read to the list registers"),
           ("queue_to_pointer_address_setup_wns", "list registers through the select to the pointer read address"),
           ("pointer_write_setup_wns", "pointer register file write"),
           ("free_list_write_setup_wns", "free-list register file write"),
           ("free_list_read_setup_wns", "free-list register file read data"))


def macro(folder, limits):
    failures = []
    figures = read_session(folder, "func", "SS")
    if not figures["top_parasitics"]:
        failures.append("the top has no parasitics")
    into, out = figures["into_macro_setup_wns"], figures["out_of_macro_setup_wns"]
    slack = worst(into, out)
    if slack is None:
        raise CheckError("no path into or out of a macro was found")
    if slack < limits.macro_slack:
        failures.append(f"below {limits.macro_slack:g} ps")
    lines = [f"into macro pins {show(into)} ps, out of macro pins {show(out)} ps (func, SS)"]
    for key, text in CLASSES:
        if key not in figures:
            raise CheckError(f"no figure {key} in the func SS session")
        if figures[key] is None:
            raise CheckError(f"no path of the class {text}")
        lines.append(f"{text}: {show(figures[key])} ps")
    return f"macro setup slack {show(slack)} ps", lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("flat_timing", "clock_tree", "macro_paths"))
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--log-patterns", type=Path, required=True)
    parser.add_argument("--insertion", type=float, default=595)
    parser.add_argument("--skew", type=float, default=100)
    parser.add_argument("--top-tree", type=float, default=300)
    parser.add_argument("--slice-tree", type=float, default=250)
    parser.add_argument("--macro-slack", type=float, default=40)
    args = parser.parse_args()
    PATTERNS.extend(re.compile(line) for line in args.log_patterns.read_text().splitlines() if line.strip())
    judge = {"flat_timing": flat, "clock_tree": clock, "macro_paths": macro}[args.check]
    try:
        figure, lines, failures = judge(args.sessions, args)
    except (CheckError, ValueError, KeyError) as error:
        figure, lines, failures = "not measured", [], [str(error)]
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} {args.check}: {figure}" + (f" ({'; '.join(failures)})" if failures else "")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join([head] + lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Flip-flops and latches of the kit, by cell name. Clock gates hold a latch
# too, but they are not state.
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")


class CheckError(Exception):
    pass


def cells(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {top} in {netlist}")
    found = []
    for master, name in re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(",
                                   match.group(1), re.M):
        found.append((master, name.lstrip("\\")))
    if not found:
        raise CheckError(f"no cells in {top} of {netlist}")
    return found


def chained(report):
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    total = 0
    chains = 0
    for line in report.read_text().splitlines():
        match = re.match(r"^chain \d+ clock \S+ length (\d+)\b", line)
        if not match:
            raise CheckError(f"{report}: unread line '{line[:80]}'")
        total += int(match.group(1))
        chains += 1
    if chains == 0:
        raise CheckError(f"{report} lists no chain")
    return chains, total


def level(args, name, netlist, report):
    instances = cells(Path(netlist), name)
    scan = [cell for cell in instances if SCAN_FLOP.match(cell[0])]
    plain = [cell for cell in instances if PLAIN_FLOP.match(cell[0])]
    latches = [cell for cell in instances if LATCH.match(cell[0])]
    chains, on_chains = chained(Path(report))
    flops = len(scan) + len(plain)
    lines = [f"{name}: {on_chains} of {flops} flip-flops on {chains} chains"]
    failures = []
    for master, instance in plain:
        lines.append(f"{name}: left off {instance} ({master}): no scan twin")
    for master, instance in latches:
        lines.append(f"{name}: latch {instance} ({master}), not counted")
    if on_chains > len(scan):
        failures.append(f"{name}: the chains list {on_chains} flops, the netlist has {len(scan)} scan flops")
    elif on_chains < len(scan):
        failures.append(f"{name}: {len(scan) - on_chains} scan flops on no chain, which this count cannot name")
    if plain:
        failures.append(f"{name}: {len(plain)} flip-flops without scan")
    share = 100.0 * on_chains / flops if flops else 0.0
    return f"{name} {share:.2f}%", lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "NETLIST", "CHAINS"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    figures, lines, failures = [], [], []
    try:
        for name, netlist, report in args.level:
            figure, more, missed = level(args, name, netlist, report)
            figures.append(figure)
            lines += more
            failures += missed
        verdict = "FAIL" if failures else "PASS"
        head = f"{verdict} scan_complete: flip-flops on chains, {', '.join(figures)}"
    except (CheckError, OSError) as error:
        verdict = "FAIL"
        head = f"FAIL scan_complete: not measured ({error})"
    text = "\n".join([head] + failures + lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

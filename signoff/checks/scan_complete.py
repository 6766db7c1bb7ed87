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
SPARE_INPUTS = ("CLK", "D", "SE", "SI")


class CheckError(Exception):
    pass


# Cells of the top module as (master, instance, {pin: net}).
def cells(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {top} in {netlist}")
    found = []
    for master, name, body in re.findall(
            r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", match.group(1), re.M | re.S):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        found.append((master, name.lstrip("\\"), pins))
    if not found:
        raise CheckError(f"no cells in {top} of {netlist}")
    return found


# SPARE FLOPS
# A spare flop has every input on its cluster's tie net and its output open.
# One that is wired otherwise is a functional flop under a spare's name.
def spare_wiring(prefix, instance, pins):
    match = re.match(rf"{re.escape(prefix)}(c\d+)_", instance)
    if not match:
        return "not named like a spare (PREFIXcNN_KIND_INDEX)"
    tie = f"{prefix}{match.group(1)}_tie"
    wrong = [f"{pin} on {net or 'no net'}" for pin, net in sorted(pins.items())
             if (pin == "QN" and net) or (pin != "QN" and net != tie)]
    for pin in SPARE_INPUTS:
        if pin not in pins:
            wrong.append(f"{pin} open")
    return ", ".join(wrong)


def chained(report):
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    total = 0
    chains = 0
    ends = []
    for line in report.read_text().splitlines():
        match = re.match(r"^chain (\d+) clock \S+ length (\d+) first (\S+) last (\S+)$", line)
        if not match:
            raise CheckError(f"{report}: unread line '{line[:80]}'")
        total += int(match.group(2))
        chains += 1
        ends += [(match.group(1), "starts", match.group(3)), (match.group(1), "ends", match.group(4))]
    if chains == 0:
        raise CheckError(f"{report} lists no chain")
    return chains, total, ends


def level(args, name, netlist, report):
    instances = cells(Path(netlist), name)
    scan = [cell for cell in instances if SCAN_FLOP.match(cell[0]) and not cell[1].startswith(args.spare_prefix)]
    spares = [cell for cell in instances if SCAN_FLOP.match(cell[0]) and cell[1].startswith(args.spare_prefix)]
    plain = [cell for cell in instances if PLAIN_FLOP.match(cell[0])]
    latches = [cell for cell in instances if LATCH.match(cell[0])]
    chains, on_chains, ends = chained(Path(report))
    flops = len(scan) + len(plain)
    lines = [f"{name}: {on_chains} of {flops} flip-flops on {chains} chains, {len(spares)} spare flops left out"]
    failures = []
    for master, instance, _ in plain:
        lines.append(f"{name}: left off {instance} ({master}): no scan twin")
    for master, instance, pins in spares:
        wrong = spare_wiring(args.spare_prefix, instance, pins)
        if wrong:
            failures.append(f"{name}: {instance} ({master}) carries the spare prefix but is wired as a functional flop: {wrong}")
        else:
            lines.append(f"{name}: left off {instance} ({master}): spare, every input on its tie and the output open "
                         "until an ECO clocks it and stitches it into a chain")
    for chain, where, instance in ends:
        if instance.replace("\\", "").startswith(args.spare_prefix):
            failures.append(f"{name}: chain {chain} {where} at {instance}, which carries the spare prefix")
    for master, instance, _ in latches:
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
    parser.add_argument("--spare-prefix", required=True)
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

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import CheckError, Netlist, plain, read_report, taken_spares, trace_from

# Flip-flops and latches of the kit, by cell name. Clock gates hold a latch
# too, but they are not state.
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")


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


# CHAINS IN THE NETLIST
# Each chain of the report is followed from its first flop along the shift
# path, so that every flop on it is known by name.
def chained(netlist, report):
    members = {}
    failures = []
    for chain in read_report(report):
        try:
            flops, inversions, port = trace_from(netlist, chain["first"])
        except CheckError as error:
            failures.append(f"chain {chain['index']}: {error}")
            continue
        if len(flops) != chain["length"] or flops[-1] != plain(chain["last"]):
            failures.append(f"chain {chain['index']}: {len(flops)} flops traced from {flops[0]} to {flops[-1]}, "
                            f"the report lists {chain['length']} to {plain(chain['last'])}")
        if chain["inversions"] is not None and inversions != chain["inversions"]:
            failures.append(f"chain {chain['index']}: {inversions} inversions traced, the report lists {chain['inversions']}")
        for flop in flops:
            if flop in members:
                failures.append(f"{flop} is on chains {members[flop]} and {chain['index']}")
            members[flop] = chain["index"]
    return members, failures


def level(args, name, netlist_path, report, changes):
    netlist = Netlist(netlist_path, name)
    instances = [(master, instance, pins) for instance, (master, pins) in netlist.cells.items()]
    scan = [cell for cell in instances if SCAN_FLOP.match(cell[0]) and not cell[1].startswith(args.spare_prefix)]
    spares = [cell for cell in instances if SCAN_FLOP.match(cell[0]) and cell[1].startswith(args.spare_prefix)]
    plain_flops = [cell for cell in instances if PLAIN_FLOP.match(cell[0])]
    latches = [cell for cell in instances if LATCH.match(cell[0])]
    members, broken = chained(netlist, report)
    failures = [f"{name}: {failure}" for failure in broken]
    chains = len(set(members.values()))
    taken = set(taken_spares(changes)) if changes else set()
    lines = []

    # SPARE FLOPS
    # In a release every spare is at rest. In a revision a spare that
    # changes.txt names, or that is wired off its tie, is used and must be on a
    # chain, and every other spare stays off.
    used = []
    for master, instance, pins in spares:
        wrong = spare_wiring(args.spare_prefix, instance, pins)
        if changes and (instance in taken or wrong):
            used.append(instance)
            if instance not in taken:
                failures.append(f"{name}: {instance} ({master}) is wired as a functional flop but changes.txt "
                                f"does not take it: {wrong}")
            if instance in members:
                lines.append(f"{name}: used spare {instance} ({master}) on chain {members[instance]}")
            else:
                failures.append(f"{name}: used spare {instance} ({master}) is on no chain")
            continue
        if wrong:
            failures.append(f"{name}: {instance} ({master}) carries the spare prefix but is wired as a functional flop: {wrong}")
        elif instance in members:
            failures.append(f"{name}: spare {instance} ({master}) is on chain {members[instance]} with its inputs on its tie")
        else:
            lines.append(f"{name}: left off {instance} ({master}): spare, every input on its tie and the output open"
                         + ("" if changes else " until an ECO clocks it and stitches it into a chain"))
    for spare in sorted(taken - set(netlist.cells)):
        failures.append(f"{name}: changes.txt takes {spare}, which the netlist lacks")

    # FUNCTIONAL FLOPS
    missing = [instance for _, instance, _ in scan if instance not in members]
    if missing:
        failures.append(f"{name}: {len(missing)} scan flops on no chain, such as {', '.join(sorted(missing)[:3])}")
    lines += [f"{name}: on no chain {instance}" for instance in sorted(missing)]
    for master, instance, _ in plain_flops:
        lines.append(f"{name}: left off {instance} ({master}): no scan twin")
    if plain_flops:
        failures.append(f"{name}: {len(plain_flops)} flip-flops without scan")
    for master, instance, _ in latches:
        lines.append(f"{name}: latch {instance} ({master}), not counted")

    flops = len(scan) + len(used) + len(plain_flops)
    counted = {instance for _, instance, _ in scan} | set(used)
    on_chains = sum(1 for instance in members if instance in counted)
    lines.insert(0, f"{name}: {on_chains} of {flops} flip-flops on {chains} chains"
                    + (f", counting {len(used)} spare flops that the revision uses" if changes else "")
                    + f", {len(spares) - len(used)} spare flops left out")
    share = 100.0 * on_chains / flops if flops else 0.0
    return f"{name} {share:.2f}%", lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "NETLIST", "CHAINS"), required=True)
    parser.add_argument("--changes", nargs=2, action="append", default=[], metavar=("NAME", "CHANGES"),
                        help="a revision's changes.txt for the level")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    changes = dict(args.changes)
    figures, lines, failures = [], [], []
    try:
        for name in changes:
            if name not in [level_name for level_name, *_ in args.level]:
                raise CheckError(f"changes.txt given for {name}, which is not checked")
        for name, netlist, report in args.level:
            figure, more, missed = level(args, name, netlist, report, changes.get(name))
            figures.append(figure)
            lines += more
            failures += missed
        verdict = "FAIL" if failures else "PASS"
        head = f"{verdict} scan_complete: flip-flops on chains, {', '.join(figures)}"
        if failures:
            head += f" ({'; '.join(failures[:2])}{'; ...' if len(failures) > 2 else ''})"
    except (CheckError, OSError) as error:
        verdict = "FAIL"
        head = f"FAIL scan_complete: not measured ({error})"
    text = "\n".join([head] + failures + lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

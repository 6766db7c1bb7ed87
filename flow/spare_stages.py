#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

# The placement is legal from this stage on, and the flops are held from the
# next but one.
LEGAL_FROM = "7_place"
FLOPS_HELD_FROM = "10_grt"


def read_census(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 9:
            raise ValueError(f"{path}:{number}: unread line '{line[:80]}'")
        name, master, x, y, orient, status, held, covers, pins = words
        spares[name] = {"master": master, "place": (int(x), int(y), orient), "status": status,
                        "held": held == "1", "covers": covers, "pins": pins}
    if not spares:
        raise ValueError(f"{path}: no spare cells")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "CENSUS"), required=True)
    parser.add_argument("--flop", default="SDFH")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures, lines = [], []
    try:
        stages = [(name, read_census(path)) for name, path in args.stage]
    except (OSError, ValueError) as error:
        stages = []
        failures.append(str(error))
    names = [name for name, _ in stages]
    if stages:
        first_name, first = stages[0]
        masters = sorted(Counter(spare["master"] for spare in first.values()).items())
        lines.append("stage     " + " ".join(f"{master.split('_')[0]:>8}" for master, _ in masters)
                     + "  removed resized moved covered free")
    for stage, spares in stages:
        counts = Counter(spare["master"] for spare in spares.values())
        removed = sorted(set(first) - set(spares))
        added = sorted(set(spares) - set(first))
        resized = sorted(name for name in spares if name in first and spares[name]["master"] != first[name]["master"])
        moved = sorted(name for name in spares if name in first and spares[name]["place"] != first[name]["place"])
        legal = names.index(stage) >= names.index(LEGAL_FROM) if LEGAL_FROM in names else True
        covered = sorted(name for name, spare in spares.items() if legal and spare["covers"] != "-")
        flops_held = FLOPS_HELD_FROM in names and names.index(stage) >= names.index(FLOPS_HELD_FROM)
        free = sorted(name for name, spare in spares.items()
                      if not spare["held"] and (flops_held or not spare["master"].startswith(args.flop)))
        held_flops = sorted(name for name, spare in spares.items()
                            if spare["held"] and not flops_held and spare["master"].startswith(args.flop))
        unfixed = sorted(name for name, spare in spares.items() if spare["status"] not in ("FIRM", "LOCKED"))
        wired = sorted(f"{name} {spare['pins']}" for name, spare in spares.items() if spare["pins"] != "-")
        lines.append(f"{stage:<10}" + " ".join(f"{counts.get(master, 0):>8}" for master, _ in masters)
                     + f"  {len(removed):>7} {len(resized):>7} {len(moved):>5} {len(covered):>7} {len(free):>4}")
        for label, items in (("removed", removed), ("added", added), ("resized", resized), ("moved", moved),
                             ("covered", covered), ("not held", free), ("held before the tree", held_flops),
                             ("not fixed", unfixed), ("wired", wired)):
            if items:
                failures.append(f"{stage}: {len(items)} {label}, such as {items[0]}")
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} spare stages {args.level}: "
    if stages:
        head += f"{len(first)} spares through {', '.join(names)}"
    text = "\n".join([head] + failures + lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

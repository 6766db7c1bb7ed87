#!/usr/bin/env python3
"""Sums the lines of flow/workload_probe.sv by macro class and time slice.

For each slice of the run it prints the time at its end and, for each class
of macro, the mean share of cycles with the read and the write enable high.
With --from and --to (ns) it also prints the means over that window.
"""
import argparse
import re
import sys

LINE = re.compile(r"^PROBE (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--from", dest="start", type=float, default=None)
    parser.add_argument("--to", dest="end", type=float, default=None)
    args = parser.parse_args()
    slices = {}
    passed = False
    with open(args.log) as handle:
        for line in handle:
            if line.startswith("BENCH PASS"):
                passed = True
            if not line.startswith("PROBE"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"workload_probe: unread line {line.strip()[:80]}")
            kind, _, time, cycles, reads, writes = match.groups()
            key = int(time)
            entry = slices.setdefault(key, {})
            total = entry.setdefault(kind, [0, 0, 0])
            total[0] += int(cycles)
            total[1] += int(reads)
            total[2] += int(writes)
    if not slices:
        sys.exit("workload_probe: no probe lines")
    if not passed:
        sys.exit("workload_probe: the run did not pass")
    kinds = sorted({kind for entry in slices.values() for kind in entry})
    print("end_ns " + " ".join(f"{kind}_read% {kind}_write%" for kind in kinds))
    window = {kind: [0, 0, 0] for kind in kinds}
    for key in sorted(slices):
        entry = slices[key]
        ns = float(key)
        cells = []
        for kind in kinds:
            cycles, reads, writes = entry.get(kind, [0, 0, 0])
            cells.append(f"{100.0 * reads / cycles:.1f} {100.0 * writes / cycles:.1f}" if cycles else "- -")
            if args.start is not None and args.end is not None and args.start < ns <= args.end:
                for index in range(3):
                    window[kind][index] += entry.get(kind, [0, 0, 0])[index]
        print(f"{ns:.0f} " + " ".join(cells))
    if args.start is not None and args.end is not None:
        print(f"window {args.start:.0f} to {args.end:.0f} ns: " + ", ".join(
            f"{kind} read {100.0 * window[kind][1] / window[kind][0]:.1f}% write {100.0 * window[kind][2] / window[kind][0]:.1f}%"
            for kind in kinds if window[kind][0]))


if __name__ == "__main__":
    main()

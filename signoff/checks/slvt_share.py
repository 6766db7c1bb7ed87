#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


# CELL COUNT
# Only the netlist's own cells are counted. Instances of a known macro or of a
# module defined in the same file are skipped, and any other master fails.
def count(path, macros):
    text = Path(path).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if not modules:
        raise CheckError(f"{path}: no module")
    totals = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master in modules or master in macros:
            continue
        cell = CELL.match(master)
        if not cell:
            raise CheckError(f"{path}: unknown master {master}")
        if cell.group(1).startswith(PHYSICAL_ONLY):
            continue
        totals[cell.group(2)] += 1
    cells = sum(totals.values())
    if not cells:
        raise CheckError(f"{path}: no standard cells")
    return totals, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "NETLIST"), required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=35)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    lines, failures, figures = [], [], []
    for name, netlist in args.level:
        try:
            totals, cells = count(netlist, set(args.macros))
        except (CheckError, OSError) as error:
            failures.append(str(error))
            continue
        share = 100 * totals["SL"] / cells
        figures.append(f"{name} {share:.1f}%")
        lines.append(f"{name}: {cells} cells, RVT {totals['R']}, LVT {totals['L']}, SLVT {totals['SL']} ({netlist})")
        if share > args.limit:
            failures.append(f"{name} over {args.limit:g}%")
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} slvt_share: {', '.join(figures) or 'not measured'}"
    if failures:
        head += f" ({'; '.join(failures)})"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join([head] + lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

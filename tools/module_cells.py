import argparse
import re
import sys

MACROS = ("fakeram_", "fakeregfile_", "qm_slice")
FLOP = re.compile(r"^(DFF|SDF)")
HEAD = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$")
TOTAL = re.compile(r"^\s+(\d+)\s+[\d.]+ cells$")
CHILD = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")


def base_name(module):
    # Variants of one module are written as name__hash, name$1 and so on.
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def read_modules(path):
    modules = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            head = HEAD.match(line)
            if head:
                current = head.group(1)
                if current == "design hierarchy":
                    modules[current] = {"total": None}
                else:
                    modules[current] = {"flops": 0, "logic": 0, "macros": {}, "total": None, "children": {}}
                continue
            if current is None:
                continue
            total = TOTAL.match(line)
            if total:
                modules[current]["total"] = int(total.group(1))
                continue
            child = CHILD.match(line)
            if child and current != "design hierarchy":
                modules[current]["children"][child.group(2)] = int(child.group(1))
                continue
            cell = CELL.match(line)
            if cell and current != "design hierarchy":
                count, name = int(cell.group(1)), cell.group(2)
                entry = modules[current]
                if name.startswith(MACROS):
                    entry["macros"][name] = entry["macros"].get(name, 0) + count
                elif FLOP.match(name):
                    entry["flops"] += count
                else:
                    entry["logic"] += count
    return modules


def count_instances(modules):
    parents = {child for entry in modules.values() for child in entry["children"]}
    roots = [name for name in modules if name not in parents]
    if len(roots) != 1:
        raise SystemExit(f"expected one top module, found {roots}")
    instances = {name: 0 for name in modules}

    def walk(name, times):
        if name not in modules:
            raise SystemExit(f"submodule {name} has no cell list")
        instances[name] += times
        for child, count in modules[name]["children"].items():
            walk(child, times * count)

    walk(roots[0], 1)
    return instances


def flat_total(path):
    with open(path) as report:
        for line in report:
            total = TOTAL.match(line)
            if total:
                return int(total.group(1))
    raise SystemExit(f"{path}: no cell total")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modules", required=True, help="cell report with the modules kept")
    parser.add_argument("--flat", required=True, help="cell report of the flow's flat synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference from the flat count, in percent")
    args = parser.parse_args()

    modules = read_modules(args.modules)
    design = modules.pop("design hierarchy", None)
    if design is None or design["total"] is None:
        raise SystemExit(f"{args.modules}: no design total")

    # GROUP VARIANTS
    instances = count_instances(modules)
    rows = {}
    macros = {}
    for name, entry in modules.items():
        if entry["total"] is None:
            raise SystemExit(f"{args.modules}: module {name} has no cell total")
        counted = entry["flops"] + entry["logic"] + sum(entry["macros"].values())
        if counted != entry["total"]:
            raise SystemExit(f"{args.modules}: module {name} lists {counted} cells, total {entry['total']}")
        times = instances[name]
        row = rows.setdefault(base_name(name), {"instances": 0, "flops": 0, "logic": 0})
        row["instances"] += times
        row["flops"] += times * entry["flops"]
        row["logic"] += times * entry["logic"]
        for macro, count in entry["macros"].items():
            macros[macro] = macros.get(macro, 0) + times * count

    # TOTALS
    flops = sum(row["flops"] for row in rows.values())
    logic = sum(row["logic"] for row in rows.values())
    blocks = sum(macros.values())
    if flops + logic + blocks != design["total"]:
        raise SystemExit(f"{args.modules}: modules add up to {flops + logic + blocks}, design {design['total']}")
    kept = flops + logic
    flat = flat_total(args.flat) - blocks

    lines = [f"{'module':<18} {'instances':>9} {'flops':>7} {'logic':>7} {'cells':>7} {'share':>7}"]
    for name, row in sorted(rows.items(), key=lambda item: -(item[1]["flops"] + item[1]["logic"])):
        cells = row["flops"] + row["logic"]
        lines.append(f"{name:<18} {row['instances']:>9} {row['flops']:>7} {row['logic']:>7} {cells:>7} "
                     f"{100.0 * cells / kept:>6.1f}%")
    lines.append(f"{'all modules':<18} {'':>9} {flops:>7} {logic:>7} {kept:>7} {100.0:>6.1f}%")
    for macro, count in sorted(macros.items()):
        lines.append(f"macro {macro} {count}")
    lines.append(f"flat {flat} kept {kept} difference {kept - flat:+d} ({100.0 * (kept - flat) / flat:+.2f}%)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(kept - flat) > args.tolerance * flat / 100.0:
        print(f"FAIL the modules differ from the flat count by more than {args.tolerance}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import scan_chains

EXTRA_SHIFTS = 96
PERIOD_NS = 10


class CheckError(Exception):
    pass


# CELL MODELS
# The kit's models come in one flavour only, so a low-Vt copy is made for the
# L cells. Register outputs get a 10 ps delay, because a zero-delay clock tree
# of buffer primitives lets a late leaf sample its neighbour's new value.
def write_models(model_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for source in sorted(model_dir.glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        for flavour in ("R", "L"):
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(target)
    if not files:
        raise CheckError(f"no cell models in {model_dir}")
    return files


# NETLIST PORTS
def module_text(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {module}")
    return match.group(1)


def ports(body):
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            found[name.strip()] = (direction, size)
    return found


def read_chains(report):
    try:
        return scan_chains.read_report(report)
    except scan_chains.CheckError as error:
        raise CheckError(str(error))


def instance_scan_bits(body, instance, pin):
    match = re.search(rf"^\s*\S+\s+{instance}\s*\((.*?)\);", body, re.M | re.S)
    if not match:
        raise CheckError(f"no instance {instance}")
    connection = re.search(rf"\.{pin}\(\{{(.*?)\}}\)", match.group(1), re.S)
    if not connection:
        raise CheckError(f"{instance}: no bus on {pin}")
    bits = [bit.strip() for bit in connection.group(1).split(",")]
    return list(reversed(bits))


# PORT BUFFERS
# The router puts buffers and inverters between the top's scan ports and the
# slice pins, so each slice pin is traced through them to its port.
def buffer_map(body):
    drivers, loads, inverting = {}, {}, set()
    pattern = r"^\s*(BUF|INV|HB)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\.A\(([^)]+)\),\s*\.Y\(([^)]+)\)\);"
    for kind, source, target in re.findall(pattern, body, re.M):
        drivers[target.strip()] = source.strip()
        loads.setdefault(source.strip(), []).append(target.strip())
        if kind == "INV":
            inverting.add(target.strip())
    return drivers, loads, inverting


def trace_port(net, step, port, inverts):
    seen = set()
    inversions = 0
    while net not in seen:
        seen.add(net)
        bit = re.fullmatch(rf"{port}\[(\d+)\]", net)
        if bit:
            return int(bit.group(1)), inversions
        following = step(net)
        if not following:
            return None, inversions
        inversions += 1 if inverts(net, following) else 0
        net = following
    return None, inversions


# EXPECTED INVERSIONS
# Each chain is traced through the netlist from its scan input port. Its
# length, and its inversions where the report gives them, must agree with the
# report, and the traced inversions set the polarity that the bench expects.
# The stitch stage's report gives no inversions.
def expected(netlist, chain, port_bit):
    try:
        members, inversions = scan_chains.trace_port(netlist, port_bit)
    except scan_chains.CheckError as error:
        return None, f"not traced: {error}"
    if len(members) != chain["length"]:
        return None, f"{len(members)} flops traced, the report lists {chain['length']}"
    if chain["inversions"] is not None and chain["inversions"] != inversions:
        return None, f"{inversions} inversions traced, the report lists {chain['inversions']}"
    return inversions, None


# CHAIN LIST
# Each entry holds the chain's scan_in and scan_out bits, its length and its
# inversions. At the top the slice chains are found through the slice
# instances' scan connections, and the buffers and inverters on the way.
def chain_list(args):
    chains = []
    top = scan_chains.Netlist(args.netlist, args.top)
    for chain in read_chains(args.chains):
        bit = args.port_first + chain["index"]
        inversions, problem = expected(top, chain, bit)
        chains.append({"name": f"chain{chain['index']}", "in": bit, "out": bit, "length": chain["length"],
                       "inversions": inversions, "problem": problem})
    if args.slice_chains:
        if not args.slice_netlist:
            raise CheckError("slice chains given without the slice's netlist")
        body = module_text(args.netlist, args.top)
        slice_netlist = scan_chains.Netlist(args.slice_netlist, "qm_slice")
        slice_chains = [(chain, *expected(slice_netlist, chain, chain["index"])) for chain in read_chains(args.slice_chains)]
        drivers, loads, inverting = buffer_map(body)

        def forward(net):
            targets = loads.get(net, [])
            return targets[0] if len(targets) == 1 else None

        for instance in args.slices:
            inputs = instance_scan_bits(body, instance, "scan_in")
            outputs = instance_scan_bits(body, instance, "scan_out")
            for chain, inversions, problem in slice_chains:
                entry = {"name": f"{instance}.chain{chain['index']}", "in": None, "out": None,
                         "length": chain["length"], "inversions": inversions, "problem": problem}
                if chain["index"] < len(inputs) and chain["index"] < len(outputs):
                    entry["in"], before = trace_port(inputs[chain["index"]], drivers.get, "scan_in",
                                                     lambda net, source: net in inverting)
                    entry["out"], after = trace_port(outputs[chain["index"]], forward, "scan_out",
                                                     lambda net, target: target in inverting)
                    if inversions is not None:
                        entry["inversions"] = inversions + before + after
                chains.append(entry)
    return chains


# TESTBENCH
def write_bench(args, chains, top_ports):
    clocks = [name for name in ("clk", "reg_clk") if name in top_ports]
    scan_width = top_ports["scan_in"][1]
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    for name, (direction, size) in top_ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{size - 1}:0] {name};")
    lines.append(f"  {args.top} dut (" + ", ".join(f".{name}({name})" for name in top_ports) + ");")
    lines.append(f"  reg [{scan_width - 1}:0] pattern [0:{args.shifts - 1}];")
    lines.append(f"  reg [{scan_width - 1}:0] samples [0:{args.shifts - 1}];")
    lines.append("  integer cycle, position, seed, polarity, errors, failed;")
    for name in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {name} = ~{name};")
    lines.append("  initial begin")
    for name, (direction, size) in top_ports.items():
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    for name in clocks:
        lines.append(f"    {name} = 0;")
    lines.append("    scan_en = 1;")
    lines.append(f"    seed = {args.seed};")
    lines.append(f"    for (cycle = 0; cycle < {args.shifts}; cycle = cycle + 1)")
    lines.append(f"      for (position = 0; position < {scan_width}; position = position + 1)")
    lines.append("        pattern[cycle][position] = $random(seed);")
    lines.append("    for (cycle = 0; cycle < " + str(args.shifts) + "; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{PERIOD_NS};")
    lines.append(f"      samples[cycle] = scan_out;")
    lines.append("    end")
    lines.append("    failed = 0;")
    for chain in chains:
        name, bit_in, bit_out, length = chain["name"], chain["in"], chain["out"], chain["length"]
        if bit_in is None or bit_out is None:
            lines.append(f'    $display("CHAIN {name} FAIL not connected to a scan port"); failed = failed + 1;')
            continue
        if chain["problem"]:
            problem = chain["problem"].replace("\\", "").replace('"', "'")
            lines.append(f'    $display("CHAIN {name} FAIL in {bit_in} out {bit_out} {problem}"); failed = failed + 1;')
            continue
        inverted = chain["inversions"] % 2
        lines.append(f"    errors = 0; polarity = samples[{length - 1}][{bit_out}] ^ pattern[0][{bit_in}];")
        lines.append(f"    for (cycle = {length - 1}; cycle < {args.shifts}; cycle = cycle + 1)")
        lines.append(f"      if ($isunknown(samples[cycle][{bit_out}]) || samples[cycle][{bit_out}] !== (pattern[cycle - {length - 1}][{bit_in}] ^ 1'b{inverted}))")
        lines.append("        errors = errors + 1;")
        lines.append(f'    if (errors) begin $display("CHAIN {name} FAIL in {bit_in} out {bit_out} length {length} inverted {inverted} '
                     f'mismatches %0d, first bit out inverted %0d", errors, polarity); failed = failed + 1; end')
        lines.append(f'    else $display("CHAIN {name} PASS in {bit_in} out {bit_out} length {length} inverted {inverted}");')
    lines.append(f'    $display("SCAN_SHIFT chains {len(chains)} failed %0d", failed);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(args):
    top_ports = ports(module_text(args.netlist, args.top))
    for needed in ("scan_en", "scan_in", "scan_out"):
        if needed not in top_ports:
            raise CheckError(f"{args.top} has no port {needed}")
    chains = chain_list(args)
    args.shifts = max(chain["length"] for chain in chains) + EXTRA_SHIFTS
    args.work.mkdir(parents=True, exist_ok=True)
    models = sorted(args.cells.glob("*.v"))
    if not models:
        raise CheckError(f"no cell models in {args.cells}")
    (args.work / "scan_tb.sv").write_text(write_bench(args, chains, top_ports))
    (args.work / "chains.txt").write_text("".join(f"{chain['name']}\n" for chain in chains))
    sources = [str(path) for path in models] + args.macro_models + args.netlists + [str(args.work / "scan_tb.sv")]
    (args.work / "files.f").write_text("\n".join(sources) + "\n")


# VERDICT
def judge(args):
    expected = (args.work / "chains.txt").read_text().split()
    log = args.log.read_text() if args.log.is_file() else ""
    results = dict(re.findall(r"^CHAIN (\S+) (PASS|FAIL)", log, re.M))
    lines, failures = [], []
    for name in expected:
        if name not in results:
            failures.append(f"{name} not reported")
        elif results[name] == "FAIL":
            failures.append(f"{name} failed")
    lines += [line for line in log.splitlines() if line.startswith("CHAIN")]
    if not re.search(r"^SCAN_SHIFT chains", log, re.M):
        failures.append(f"the simulation did not finish ({args.log})")
    passed = sum(1 for name in expected if results.get(name) == "PASS")
    return f"{args.level} {passed} of {len(expected)} chains shift", lines, failures


def summary(args):
    lines, failures, figures = [], [], []
    for level in ("qm_slice", "qm_top"):
        path = args.work / f"{level}.txt"
        if not path.is_file():
            failures.append(f"{level} not judged")
            continue
        head, *rest = path.read_text().splitlines()
        figure = re.sub(r"^(PASS|FAIL) scan_shift ", "", head)
        figures.append(figure.split(" (")[0])
        if head.startswith("FAIL"):
            failures.append(figure)
        lines += [f"{level}: {line}" for line in rest]
    return ", ".join(figures) or "not simulated", lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("models", "bench", "judge", "summary"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top")
    parser.add_argument("--netlist", help="netlist holding the top module")
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--port-first", type=int, default=0)
    parser.add_argument("--slice-chains")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slices", nargs="*", default=[])
    parser.add_argument("--models", type=Path, help="the kit's cell models")
    parser.add_argument("--cells", type=Path, help="the copies made for simulation")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        if args.action == "models":
            write_models(args.models, args.cells)
            return 0
        if args.action == "bench":
            bench(args)
            return 0
        figure, lines, failures = (summary if args.action == "summary" else judge)(args)
    except (CheckError, OSError, ValueError) as error:
        if args.action != "judge":
            print(f"scan {args.action}: {error}", file=sys.stderr)
            return 1
        figure, lines, failures = f"{args.level} not simulated", [], [str(error)]
    verdict = "FAIL" if failures else "PASS"
    separator = ": " if args.action == "summary" else " "
    head = f"{verdict} scan_shift{separator}{figure}"
    if failures:
        head += f" ({'; '.join(failures[:4])}{'; ...' if len(failures) > 4 else ''})"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join([head] + lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

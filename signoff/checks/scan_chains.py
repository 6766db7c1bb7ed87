#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REPORT_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)(?: inversions (\d+))?$")


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# The database names a register with its brackets escaped, as the stitch
# stage writes them into the report.
def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# NETLIST
class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no module {top}")
        body = match.group(1)
        self.path = path
        self.cells = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[name.strip()] = (direction, width)
        for master, name, pins_text in re.findall(
                r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", pins_text)}
            self.cells[plain(name)] = (master, pins)
            for pin, net in pins.items():
                if net:
                    self.loads[net].append((plain(name), pin))
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.loads[plain(source)].append(("=", plain(target)))
        if not self.cells:
            raise CheckError(f"{path}: no cells in {top}")

    def master(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def output(self, instance):
        pins = self.cells[instance][1]
        if pins.get("QN"):
            return pins["QN"], 1
        if pins.get("Q"):
            return pins["Q"], 0
        raise CheckError(f"{instance}: no output connected")

    # Scan inputs and output ports that a net reaches through buffers and
    # inverters, each with the inversions on the way.
    def shift_loads(self, net):
        found, seen = [], set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "=":
                    found.append(("port", pin, inversions))
                    continue
                master, pins = self.cells[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master)) and pins.get("Y"):
                    pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
            port = re.sub(r"\[\d+\]$", "", current)
            if port in self.ports and self.ports[port][0] == "output":
                found.append(("port", current, inversions))
        return found


# CHAIN TRACE
# From a net onward along the shift path, until the scan output port. A path
# that forks into two scan inputs, stops short of a port or loops is broken.
def trace(netlist, net, inversions=0, limit=100000):
    members = []
    seen = set()
    while len(members) <= limit:
        reached = [load for load in netlist.shift_loads(net) if load[0] == "flop" or load[1].startswith("scan_out")]
        if not reached:
            where = f"after {members[-1]}" if members else f"from {net}"
            raise CheckError(f"the shift path stops {where} at net {net}")
        if len(reached) > 1:
            raise CheckError(f"net {net} reaches {len(reached)} scan inputs or ports: "
                             + ", ".join(name for _, name, _ in reached[:4]))
        kind, name, steps = reached[0]
        inversions += steps
        if kind == "port":
            return members, inversions, name
        if name in seen:
            raise CheckError(f"the shift path loops at {name}")
        seen.add(name)
        members.append(name)
        net, flop_inversion = netlist.output(name)
        inversions += flop_inversion
    raise CheckError(f"the shift path from {net} runs past {limit} flops")


def trace_port(netlist, bit):
    net = f"scan_in[{bit}]"
    if net not in netlist.loads:
        raise CheckError(f"{netlist.path}: nothing on {net}")
    members, inversions, port = trace(netlist, net)
    if port != f"scan_out[{bit}]":
        raise CheckError(f"the chain from scan_in[{bit}] comes out at {port}")
    if not members:
        raise CheckError(f"no flop between scan_in[{bit}] and {port}")
    return members, inversions


def trace_from(netlist, first):
    name = plain(first)
    if name not in netlist.cells:
        raise CheckError(f"{netlist.path}: no instance {name}")
    net, inversion = netlist.output(name)
    members, inversions, port = trace(netlist, net, inversion)
    return [name] + members, inversions, port


# REPORTS
def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    chains = []
    for line in path.read_text().splitlines():
        match = REPORT_LINE.match(line)
        if not match:
            raise CheckError(f"{path}: unread line '{line[:80]}'")
        index, clock, length, first, last, inversions = match.groups()
        chains.append({"index": int(index), "clock": clock, "length": int(length), "first": first, "last": last,
                       "inversions": None if inversions is None else int(inversions)})
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def taken_spares(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    spares = []
    for line in path.read_text().splitlines():
        if line.startswith("spare "):
            words = line.split()
            if len(words) < 3:
                raise CheckError(f"{path}: unread line '{line[:80]}'")
            spares.append(words[1])
    return spares


# REVISION REPORT
# Each chain of the release is traced again in the revision's netlist from
# its scan input port. It may only have grown by spare flops that the
# revision took, each on a scan enable net of the same chain.
def derive(args):
    netlist = Netlist(args.netlist, args.top)
    base = read_report(args.base)
    taken = set(taken_spares(args.changes))
    lines, notes, chained = [], [], set()
    for chain in base:
        try:
            members, inversions = trace_port(netlist, args.port_first + chain["index"])
        except CheckError as error:
            raise CheckError(f"chain {chain['index']}: {error}")
        spliced = [name for name in members if name.startswith(args.spare_prefix)]
        kept = [name for name in members if not name.startswith(args.spare_prefix)]
        for name in spliced:
            if name not in taken:
                raise CheckError(f"chain {chain['index']} holds {name}, which the revision does not take")
            enable = netlist.net(name, "SE")
            if enable not in {netlist.net(member, "SE") for member in kept}:
                raise CheckError(f"{name} on chain {chain['index']} shifts on {enable}, "
                                 "which no release flop of the chain shifts on")
            position = members.index(name)
            notes.append(f"chain {chain['index']}: {name} spliced between "
                         f"{members[position - 1] if position else 'scan_in'} and "
                         f"{members[position + 1] if position + 1 < len(members) else 'scan_out'}")
        if len(kept) != chain["length"]:
            raise CheckError(f"chain {chain['index']}: {len(kept)} release flops traced, the release lists {chain['length']}")
        if (kept[0], kept[-1]) != (plain(chain["first"]), plain(chain["last"])):
            raise CheckError(f"chain {chain['index']}: runs from {kept[0]} to {kept[-1]}, "
                             f"the release from {plain(chain['first'])} to {plain(chain['last'])}")
        if len(members) > args.max_length:
            raise CheckError(f"chain {chain['index']}: {len(members)} flops, over {args.max_length}")
        if chain["inversions"] is not None and not spliced and inversions != chain["inversions"]:
            raise CheckError(f"chain {chain['index']}: {inversions} inversions traced, the release lists {chain['inversions']}")
        chained.update(spliced)
        lines.append(f"chain {chain['index']} clock {chain['clock']} length {len(members)} "
                     f"first {database_name(members[0])} last {database_name(members[-1])} inversions {inversions}")
    for name in sorted(taken - chained):
        if name in netlist.cells and SCAN_FLOP.match(netlist.master(name)):
            notes.append(f"{name} ({netlist.master(name)}) is taken by the revision and on no chain")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the revision's routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="the release's chain report")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--port-first", type=int, default=0)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        notes = derive(args)
    except (CheckError, OSError) as error:
        print(f"scan chains of {args.netlist}: {error}", file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1
    for note in notes:
        print(f"{args.top}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

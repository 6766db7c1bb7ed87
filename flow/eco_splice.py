import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF of the patched database, the patch's nets without wire")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--changes", required=True, help="changes.txt of the routing session")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def net_name(entry):
    return entry.split(None, 2)[1].replace("\\", "")


def read_nets(path):
    """Returns the lines ahead of NETS, the entries by name in their order,
    and the lines from END NETS on."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.lstrip().startswith("- "):
            sys.exit(f"{path}: unexpected line in NETS: {line.strip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            entries[net_name(text)] = text
            current = []
    if current:
        sys.exit(f"{path}: NETS ends inside an entry")
    return lines[:start], entries, lines[end:]


def connections(entry):
    head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


rerouted = None
with open(args.changes) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "rerouted":
            rerouted = words[1:]
if rerouted is None:
    sys.exit(f"{args.changes}: no line of rerouted nets")

head, patched, tail = read_nets(args.patched)
_, routed, _ = read_nets(args.routed)

# Only the patch's nets come from the routing session, and each must keep
# the pins that the patched database gives it.
for name in rerouted:
    if name not in patched:
        sys.exit(f"net {name} is not in {args.patched}")
    if name not in routed:
        sys.exit(f"net {name} is not in {args.routed}")
    if connections(patched[name]) != connections(routed[name]):
        sys.exit(f"net {name} has other pins in {args.routed}")
    if "+ ROUTED" not in routed[name]:
        sys.exit(f"net {name} has no wire in {args.routed}")
    patched[name] = routed[name]

with open(args.out, "w") as handle:
    handle.writelines(head)
    handle.write(f"NETS {len(patched)} ;\n")
    handle.writelines(patched.values())
    handle.writelines(tail)
print(f"wrote {args.out}: {len(rerouted)} nets spliced of {len(patched)}")

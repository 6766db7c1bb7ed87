import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pruned", required=True, help="DEF of the patched database, nets routed whole without wire and kept nets pruned")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--patch", required=True, help="patch.txt of the stage")
parser.add_argument("--branches", required=True, help="branches.txt of the pruning")
parser.add_argument("--routes", required=True, help="routes.txt of the routing session")
parser.add_argument("--fallback", required=True, help="DEF of the second pass, which routes whole the nets whose branch did not route alone")
parser.add_argument("--changes", required=True, help="the record of the stage, written here")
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


def route(entry):
    if "+ ROUTED" not in entry:
        return None
    return entry.split("+ ROUTED", 1)[1].rstrip().rstrip(";").strip()


def read_words(path):
    with open(path) as handle:
        return [line.replace("\\", "").split() for line in handle if line.strip()]


# RECORDS
patch = read_words(args.patch)
rerouted = next(words[1:] for words in patch if words[0] == "rerouted")
kept = next(words[1:] for words in patch if words[0] == "kept")
routes = read_words(args.routes)
branch_nets = {words[1]: words[2] for words in routes if words[0] == "branch"}
fallbacks = {words[1]: " ".join(words[2:]) for words in routes if words[0] == "whole"}

pruning = {}
for words in read_words(args.branches):
    if words[0] == "net":
        record = pruning[words[1]] = {"cut": [], "gain": [], "rejoin": [], "pruned": None, "release": []}
    elif words[0] in ("cut", "gain", "rejoin"):
        record[words[0]].append(words[1])
    elif words[0] == "pruned":
        record["pruned"] = " ".join(words[1:])
    elif words[0] == "release":
        record["release"] = words[1:]

head, nets, tail = read_nets(args.pruned)
_, routed, _ = read_nets(args.routed)

# NETS ROUTED WHOLE
# Their wiring comes from the routing session, and each must keep the pins
# that the patched database gives it.
def take_whole(name, path, entries):
    if name not in nets:
        sys.exit(f"net {name} is not in {args.pruned}")
    if name not in entries:
        sys.exit(f"net {name} is not in {path}")
    if connections(nets[name]) != connections(entries[name]):
        sys.exit(f"net {name} has other pins in {path}")
    if "+ ROUTED" not in entries[name]:
        sys.exit(f"net {name} has no wire in {path}")
    nets[name] = entries[name]


for name in rerouted:
    take_whole(name, args.routed, routed)
if fallbacks:
    _, second, _ = read_nets(args.fallback)
    for name in sorted(fallbacks):
        take_whole(name, args.fallback, second)

# BRANCHES
# A kept net takes the wiring of its branch beside its own pruned wire.
for name, branch in sorted(branch_nets.items()):
    if branch not in routed or route(routed[branch]) is None:
        sys.exit(f"branch {branch} of net {name} has no wire in {args.routed}")
    own = route(nets[name])
    wiring = route(routed[branch]) if own is None else f"{own}\n      NEW {route(routed[branch])}"
    nets[name] = re.split(r"\s*\+ ROUTED", nets[name], maxsplit=1)[0].rstrip().rstrip(";").rstrip() + f"\n      + ROUTED {wiring} ;\n"

with open(args.out, "w") as handle:
    handle.writelines(head)
    handle.write(f"NETS {len(nets)} ;\n")
    handle.writelines(nets.values())
    handle.writelines(tail)
print(f"wrote {args.out}: {len(rerouted) + len(fallbacks)} nets routed whole and {len(branch_nets)} branches spliced of {len(nets)}")


# RECORD
def listing(terms):
    return ", ".join(terms)


lines = []
for words in patch:
    if words[0] in ("changes", "layers", "masks"):
        lines.append(" ".join(words))
whole = sorted(rerouted + list(fallbacks))
branched = sorted(name for name in kept if name in branch_nets)
pruned = sorted(name for name in kept if pruning.get(name, {}).get("cut"))
lines.append("rerouted " + " ".join(whole))
lines.append("branched " + " ".join(branched))
lines.append("pruned " + " ".join(pruned))
lines += [" ".join(words) for words in patch if words[0] == "removed"]
lines += [" ".join(words) for words in patch if words[0] == "net" and words[2] == "whole:"]
for name in sorted(kept):
    record = pruning[name]
    if name in fallbacks:
        lines.append(f"net {name} whole: {fallbacks[name]}")
        continue
    what = []
    if record["cut"]:
        what.append(f"pruned at {listing(record['cut'])} ({record['pruned']})")
    if record["gain"]:
        what.append(f"branch to {listing(record['gain'])}")
    if record["rejoin"]:
        what.append(f"joined again by the branch {listing(record['rejoin'])}")
    kinds = ", ".join(kind for kind, present in (("pruned", record["cut"]), ("branch", name in branch_nets)) if present)
    lines.append(f"net {name} {kinds or 'kept'}: {'; '.join(what) or 'no pin changes'}")
lines += [" ".join(words) for words in patch if words[0] == "net" and words[2] == "removed:"]
lines += [" ".join(words) for words in patch if words[0] == "spare"]
with open(args.changes, "w") as handle:
    handle.write("\n".join(lines) + "\n")

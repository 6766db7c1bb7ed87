import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, help="the release's extracted wires")
parser.add_argument("--touched", required=True, help="the patch's nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.touched) as handle:
    touched = {line.strip() for line in handle if line.strip()}


def plain(name):
    return name.replace("\\", "")


# NAME MAP
with open(args.spef) as handle:
    text = handle.read()
names = {}
header = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
if header:
    for line in header.group(1).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            names[words[0]] = plain(words[1].strip())

# NETS
parts = re.split(r"(?=^\*D_NET )", text, flags=re.M)
kept = [parts[0]]
dropped = set()
for part in parts[1:]:
    match = re.match(r"\*D_NET (\S+)", part)
    if not match:
        sys.exit(f"{args.spef}: unread net entry: {part[:80]}")
    name = names.get(match.group(1), plain(match.group(1)))
    if name in touched:
        dropped.add(name)
        continue
    kept.append(part)
if not parts[1:]:
    sys.exit(f"{args.spef}: no nets")

with open(args.out, "w") as handle:
    handle.write("".join(kept))
print(f"eco_spef_filter: {len(parts) - 1 - len(dropped)} nets kept, {len(dropped)} of the patch's {len(touched)} nets dropped")

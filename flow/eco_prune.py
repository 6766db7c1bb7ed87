import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF of the patched database, kept nets with their release wire")
parser.add_argument("--kept", required=True, help="kept.txt of the stage: layers, vias and the pins of each kept net")
parser.add_argument("--out", required=True, help="the patched DEF with the kept nets pruned")
parser.add_argument("--branches", required=True, help="the kept nets, what was pruned and the anchor of each new branch")
args = parser.parse_args()


# KEPT NETS
layers = {}
vias = defaultdict(list)
nets = {}
with open(args.kept) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "layer":
            name, kind, policy = words[1:4]
            layers[name] = {"kind": kind, "allowed": policy == "allowed"}
            if kind == "ROUTING":
                layers[name].update(width=int(words[4]), pitch=int(words[5]), direction=words[6])
        elif words[0] == "via":
            vias[words[1]].append((words[2], tuple(int(word) for word in words[3:7])))
        elif words[0] == "net":
            net = nets[words[1].replace("\\", "")] = {"name": words[1], "keep": [], "cut": [], "gain": [], "shapes": defaultdict(list)}
        elif words[0] == "term":
            net[words[1]].append(words[2])
        elif words[0] == "shape":
            net["shapes"][words[1]].append((words[2], tuple(int(word) for word in words[3:7])))

routing = {name for name, layer in layers.items() if layer["kind"] == "ROUTING"}


def via_layers(name):
    metals = [layer for layer, _ in vias[name] if layer in routing]
    cut = next(layer for layer, _ in vias[name] if layers.get(layer, {}).get("kind") == "CUT")
    return sorted(set(metals), key=list(layers).index), cut


# DEF
def net_name(entry):
    return entry.split(None, 2)[1].replace("\\", "")


with open(args.patched) as handle:
    lines = handle.readlines()
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
entries = []
current = []
for line in lines[start + 1:end]:
    current.append(line)
    if line.rstrip().endswith(";"):
        entries.append("".join(current))
        current = []
text = "".join(lines[:start])
ndr_widths = {}
for rule, body in re.findall(r"^\s+- (\S+)\s*\n(.*?)^\s+;", text, re.S | re.M):
    ndr_widths[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
tracks = defaultdict(set)
for axis, first, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
    tracks[(layer, axis)].add((int(first), int(count), int(step)))


def track_values(layer, axis, low, high):
    values = set()
    for first, count, step in tracks[(layer, axis)]:
        for number in range(max(0, -(-(low - first) // step)), min(count - 1, (high - first) // step) + 1):
            values.add(first + number * step)
    return sorted(values)



# ROUTING OF A NET
# Each element of the route becomes parts: segments and vias, which join two
# nodes, and patches, which sit on one. A node is a layer and a point.
def parse_route(entry):
    if "+ ROUTED" not in entry:
        return entry.rstrip().rstrip(";").rstrip(), []
    head, route = entry.split("+ ROUTED", 1)
    route = route.rstrip().rstrip(";")
    if re.search(r"\s\+\s", route):
        sys.exit(f"net {net_name(entry)}: an option follows the route")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    widths = ndr_widths.get(rule.group(1), {}) if rule else {}
    elements = []
    for number, element in enumerate(re.split(r"\bNEW\b", route)):
        tokens = re.findall(r"[()]|[^\s()]+", element)
        layer = tokens[0]
        index = 1
        taper = False
        while index < len(tokens) and tokens[index] in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            taper = taper or tokens[index].startswith("TAPER")
            index += 2 if tokens[index] != "TAPER" else 1
        width = layers[layer]["width"] if taper or layer not in widths else widths[layer]
        parts = []
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"net {net_name(entry)}: a route point with an extension is not read")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    parts.append({"kind": "segment", "layer": layer, "points": (point, (x, y)), "width": width, "taper": taper})
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                box = tuple(int(value) for value in tokens[index + 2:close])
                parts.append({"kind": "patch", "layer": layer, "points": (point,), "box": box, "taper": taper})
                index = close + 1
            elif token == "VIRTUAL":
                sys.exit(f"net {net_name(entry)}: VIRTUAL route points are not read")
            elif token == "MASK":
                index += 2
            else:
                metals, cut = via_layers(token)
                other = next(metal for metal in metals if metal != layer)
                parts.append({"kind": "via", "layer": layer, "name": token, "points": (point,), "to": other, "cut": cut})
                layer = other
                index += 1
        for part in parts:
            part["element"] = number
        elements.append((element, parts))
    return head.rstrip(), elements


def box_of(part):
    """The boxes of a part, by layer."""
    if part["kind"] == "segment":
        (x1, y1), (x2, y2) = part["points"]
        half = part["width"] // 2
        return [(part["layer"], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    x, y = part["points"][0]
    if part["kind"] == "patch":
        a, b, c, d = part["box"]
        return [(part["layer"], (x + a, y + b, x + c, y + d))]
    return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in vias[part["name"]]]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def nodes_of(part):
    if part["kind"] == "segment":
        return [(part["layer"], point) for point in part["points"]]
    if part["kind"] == "via":
        return [(part["layer"], part["points"][0]), (part["to"], part["points"][0])]
    return [(part["layer"], part["points"][0])]


def inside(point, segment):
    (x1, y1), (x2, y2) = segment["points"]
    x, y = point
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def split_segments(parts):
    """Splits every segment where a node or a crossing wire of its layer lies
    inside it, so that each junction is a node."""
    points = defaultdict(set)
    segments = [part for part in parts if part["kind"] == "segment"]
    for part in parts:
        for layer, point in nodes_of(part):
            points[layer].add(point)
    for first in segments:
        for second in segments:
            if first["layer"] != second["layer"] or first is second:
                continue
            (ax, ay), (bx, by) = first["points"]
            (cx, cy), (dx, dy) = second["points"]
            if ay == by and cx == dx and min(ax, bx) < cx < max(ax, bx) and min(cy, dy) < ay < max(cy, dy):
                points[first["layer"]].add((cx, ay))
    result = []
    for part in parts:
        if part["kind"] != "segment":
            result.append(part)
            continue
        cuts = sorted(point for point in points[part["layer"]] if inside(point, part))
        if not cuts:
            result.append(part)
            continue
        first, last = part["points"]
        ordered = [first] + sorted(cuts, key=lambda point: abs(point[0] - first[0]) + abs(point[1] - first[1])) + [last]
        for a, b in zip(ordered, ordered[1:]):
            result.append(dict(part, points=(a, b), split=True))
    return result


def part_text(part):
    layer = part["layer"] + (" TAPER" if part.get("taper") else "")
    if part["kind"] == "segment":
        (x1, y1), (x2, y2) = part["points"]
        return f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"
    x, y = part["points"][0]
    if part["kind"] == "patch":
        return f"{layer} ( {x} {y} ) RECT ( {' '.join(str(value) for value in part['box'])} )"
    return f"{part['layer']} ( {x} {y} ) {part['name']}"


def part_layer(part):
    return part["cut"] if part["kind"] == "via" else part["layer"]


# PRUNE
# From each cut pin the wire is removed back to the nearest junction or
# remaining pin, so that only what served that pin alone goes. Wire that
# still lies on a cut pin, or over it on the layer above where it would shut
# the pin in, serves other pins as well. It goes too, and a pin that is then
# no longer reached from the driver is joined again by the branch, with its
# own piece of wire removed.
def above(layer):
    names = [name for name in layers if name in routing]
    return names[names.index(layer) + 1] if layer in names and names.index(layer) + 1 < len(names) else None


def prune(net, parts):
    graph = defaultdict(list)
    patches = defaultdict(list)
    for index, part in enumerate(parts):
        for node in nodes_of(part):
            (patches if part["kind"] == "patch" else graph)[node].append(index)

    attached = defaultdict(set)
    for index, part in enumerate(parts):
        for layer, box in box_of(part):
            for term, shapes in net["shapes"].items():
                if any(layer == pin_layer and touches(box, shape) for pin_layer, shape in shapes):
                    attached[term].update(node for node in nodes_of(part) if node[0] == layer)
    keep_nodes = set().union(*(attached[term] for term in net["keep"]))
    live = set(range(len(parts)))

    def walk(node):
        while node not in keep_nodes:
            edges = [index for index in graph[node] if index in live]
            if len(edges) > 1:
                return
            live.difference_update(patches[node])
            if not edges:
                return
            live.discard(edges[0])
            node = next(other for other in nodes_of(parts[edges[0]]) if other != node)

    for term in net["cut"]:
        for node in sorted(attached[term]):
            walk(node)

    def remove(indexes):
        live.difference_update(indexes)
        for index in indexes:
            for node in nodes_of(parts[index]):
                walk(node)

    cut_shapes = [item for term in net["cut"] for item in net["shapes"][term]]
    remove(sorted(index for index in live
                  if any(layer == pin_layer and touches(box, shape)
                         for layer, box in box_of(parts[index]) for pin_layer, shape in cut_shapes)))

    # A cut pin is reached from the layer above at a track that crosses it.
    # Where the kept wire covers every such place, the place that it covers
    # with the fewest parts is cleared.
    for term in net["cut"]:
        places = []
        for layer, (x1, y1, x2, y2) in net["shapes"][term]:
            upper = above(layer)
            if layers.get(layer, {}).get("kind") != "ROUTING" or upper is None:
                continue
            pitch = layers[upper]["pitch"]
            side = layers[upper]["width"] // 2 + layers[upper]["width"] - 1
            if layers[upper]["direction"] == "H":
                middle = (x1 + x2) // 2
                places += [(upper, (middle - pitch, y - side, middle + pitch, y + side)) for y in track_values(upper, "Y", y1, y2)]
            else:
                middle = (y1 + y2) // 2
                places += [(upper, (x - side, middle - pitch, x + side, middle + pitch)) for x in track_values(upper, "X", x1, x2)]
        covers = [sorted(index for index in live for name, box in box_of(parts[index]) if name == layer and touches(box, place))
                  for layer, place in places]
        if covers and all(covers):
            remove(min(covers, key=len))

    # Pieces cut off from the driver
    root = {}

    def find(node):
        while root.setdefault(node, node) != node:
            node = root[node]
        return node

    for index in live:
        nodes = nodes_of(parts[index])
        for node in nodes[1:]:
            root[find(node)] = find(nodes[0])
    for term in net["keep"]:
        nodes = sorted(attached[term])
        for node in nodes[1:]:
            root[find(node)] = find(nodes[0])
    driver = {find(node) for node in attached[net["keep"][0]]}
    if not driver:
        return live, []
    live = {index for index in live if find(nodes_of(parts[index])[0]) in driver}
    rejoined = [term for term in net["keep"][1:]
                if attached[term] and not any(find(node) in driver for node in attached[term])]
    return live, rejoined


# ANCHOR
# A new branch is routed from its pins to a short piece of a kept segment on
# the patch's layers, which the router takes as a pin. The nearest remaining
# pin of the net is the other anchor.
def centre(boxes):
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def anchor(parts, live, target):
    best = None
    for index in sorted(live):
        part = parts[index]
        layer = layers.get(part["layer"], {})
        if part["kind"] != "segment" or not layer.get("allowed"):
            continue
        pitch = layer["pitch"]
        half = part["width"] // 2
        (x1, y1), (x2, y2) = part["points"]
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        if high - low < 2 * pitch:
            continue
        middle = min(max(target[0] if horizontal else target[1], low + pitch), high - pitch)
        if horizontal:
            spot = (middle, y1)
            pin = (middle - pitch, y1 - half, middle + pitch, y1 + half)
        else:
            spot = (x1, middle)
            pin = (x1 - half, middle - pitch, x1 + half, middle + pitch)
        if best is None or distance(spot, target) < best[0]:
            best = (distance(spot, target), part["layer"], pin)
    return best


# NETS
branches = open(args.branches, "w")
refusals = []
rewritten = {}
for position, entry in enumerate(entries):
    name = net_name(entry)
    if name not in nets:
        continue
    net = nets[name]
    head, elements = parse_route(entry)
    original = [part for _, parts in elements for part in parts]
    release_layers = sorted({part_layer(part) for part in original}, key=list(layers).index)
    parts = split_segments(original)
    live, rejoined = prune(net, parts) if net["cut"] else (set(range(len(parts))), [])
    net["gain"] += rejoined
    gone = [parts[index] for index in range(len(parts)) if index not in live]
    held = sorted({part_layer(part) for part in gone if not layers[part_layer(part)]["allowed"]}, key=list(layers).index)
    if held:
        refusals.append(f"eco: net {name} would lose wire on {' and '.join(held)} at its cut pin "
                        f"{', '.join(net['cut'])}, which the patch holds: choose that patch point differently".replace("\\", ""))
    for term in net["cut"]:
        for index in live:
            for layer, box in box_of(parts[index]):
                if any(layer == pin_layer and touches(box, shape) for pin_layer, shape in net["shapes"][term]):
                    refusals.append(f"eco: net {name} still touches its cut pin {term} on {layer}".replace("\\", ""))
                    break

    # Elements that lost a part are written again from their parts.
    kept_elements = []
    changed = {part["element"] for part in gone} | {part["element"] for part in parts if part.get("split")}
    for number, (text, element_parts) in enumerate(elements):
        if number not in changed:
            kept_elements.append(text.strip())
    kept_elements += [part_text(parts[index]) for index in sorted(live) if parts[index]["element"] in changed]
    if kept_elements:
        route = "\n      NEW ".join(kept_elements)
        rewritten[position] = f"{head}\n      + ROUTED {route} ;\n"
    else:
        rewritten[position] = f"{head} ;\n"

    counts = defaultdict(int)
    for part in gone:
        counts[part_layer(part)] += 1
    pruned = " ".join(f"{layer} {counts[layer]}" for layer in sorted(counts, key=list(layers).index))
    branches.write(f"net {net['name']}\n")
    branches.write(f"release {' '.join(release_layers)}\n")
    branches.write(f"held {' '.join(layer for layer in release_layers if not layers[layer]['allowed'])}\n")
    for term in net["cut"]:
        branches.write(f"cut {term}\n")
    if net["cut"]:
        branches.write(f"pruned {pruned or 'nothing'}\n")
    for term in net["gain"]:
        branches.write(f"{'rejoin' if term in rejoined else 'gain'} {term}\n")
    if net["gain"]:
        target = centre([box for term in net["gain"] for _, box in net["shapes"][term]])
        best = anchor(parts, live, target)
        if best:
            _, layer, pin = best
            branches.write(f"anchor {layer} {' '.join(str(value) for value in pin)}\n")
        pins = [term for term in net["keep"] if not term.startswith("PIN/") and term not in rejoined]
        if pins:
            near = min(pins, key=lambda term: distance(centre([box for _, box in net["shapes"][term]]), target))
            branches.write(f"near {near}\n")
branches.close()

for line in refusals:
    print(line)
if refusals:
    sys.exit(1)

with open(args.out, "w") as handle:
    handle.writelines(lines[:start + 1])
    for position, entry in enumerate(entries):
        handle.write(rewritten.get(position, entry))
    handle.writelines(lines[end:])
print(f"wrote {args.out}: {len(rewritten)} kept nets of {len(entries)}")

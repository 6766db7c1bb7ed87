#!/usr/bin/env python3
import argparse
import os
import re
import sys

TARGETS = {
    "qm_slice": {
        "utilization": (0.50, 0.60),
        "aspect_ratio": (1.35, 1.65),
        "max_layer": "M6",
        "bank_orientations": ["FN", "N", "FN", "N"],
        "south": ["rx_data", "tx_data", "scan_in", "scan_out", "scan_en"],
        "north": ["cmd_", "sts_", "clk", "rst_n"],
        "port_ordered": ["rx_data", "tx_data"],
        "ports": 8,
        "max_chain": 800,
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UNPLACED_TYPES = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = match.group(2).strip("{}")
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    section = None
    design = {"components": [], "pins": {}, "special_layers": set(), "routed_layers": set()}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / design["dbu"], int(y) / design["dbu"], int(count), int(step) / design["dbu"])
                      for x, y, count, _, step, _ in rows]
    statements = []
    buffer = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if not buffer and words[0] == "END":
            statements.append((None, "END"))
            continue
        if not buffer and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) <= 3:
            statements.append((words[0], "HEAD"))
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append((None, " ".join(buffer)))
            buffer = []
    for head, statement in statements:
        if statement == "END":
            section = None
            continue
        if statement == "HEAD":
            section = head
            continue
        if section == "COMPONENTS" and statement.startswith("-"):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed:
                design["components"].append({
                    "name": words[1].replace("\\", ""),
                    "master": words[2],
                    "x": int(placed.group(2)) / design["dbu"],
                    "y": int(placed.group(3)) / design["dbu"],
                    "orient": placed.group(4),
                })
            else:
                design["components"].append({"name": words[1], "master": words[2], "x": None})
        elif section == "PINS" and statement.startswith("-"):
            name = statement.split()[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if placed and "+ SPECIAL" not in statement:
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "x": int(placed.group(2)) / design["dbu"],
                    "y": int(placed.group(3)) / design["dbu"],
                }
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d)", statement))
        elif section == "NETS":
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    return design


def bus_index(name):
    return [int(index) for index in re.findall(r"\[(\d+)\]", name)]


def check(level, settings, design, sizes, chains):
    target = TARGETS[level]
    failures = []
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    core_y1 = max(row[1] + 0.27 for row in rows)

    # OUTLINE AND UTILIZATION
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            failures.append(f"no LEF size for {component['master']}")
            continue
        if component["x"] is None:
            failures.append(f"{component['name']} is not placed")
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = used / core_area
    aspect = (core_y1 - core_y0) / (core_x1 - core_x0)
    low, high = target["utilization"]
    if not low <= settings["utilization"] <= high:
        failures.append(f"setting utilization {settings['utilization']} outside {low} to {high}")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.3f} outside {low} to {high}")
    low, high = target["aspect_ratio"]
    if not low <= aspect <= high:
        failures.append(f"core height over width {aspect:.2f} outside {low} to {high}")
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, "
          f"utilization {100 * utilization:.1f}%, aspect {aspect:.2f}")

    # MACROS AND KEEP-OUTS
    macros = sorted((c for c in design["components"] if c["master"] == settings["macro_master"]),
                    key=lambda c: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", c["name"])])
    orientations = [macro["orient"] for macro in macros]
    if orientations != target["bank_orientations"]:
        failures.append(f"bank orientations {orientations}, expected {target['bank_orientations']}")
    halo = settings["macro_halo"]
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append(box)
        if box[0] < core_x0 - 1e-6 or box[1] < core_y0 - 1e-6 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6:
            failures.append(f"{macro['name']} lies outside the core")
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6:
                failures.append("banks overlap")
    # Each mirrored bank must face its partner across the channel.
    for west, east in zip(boxes[0::2], boxes[1::2]):
        if east[0] - west[2] < 2 * halo:
            failures.append("a bank pair has no channel between its pin edges")
    intruders = 0
    for component in design["components"]:
        if component["master"] == settings["macro_master"] or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0, 0))
        for box in boxes:
            if (component["x"] < box[2] + halo - 1e-6 and component["x"] + width > box[0] - halo + 1e-6
                    and component["y"] < box[3] + halo - 1e-6 and component["y"] + height > box[1] - halo + 1e-6):
                intruders += 1
    if intruders:
        failures.append(f"{intruders} cells inside the {halo} um keep-out of the banks")

    # PINS
    middle = (y0 + y1) / 2
    for name, pin in design["pins"].items():
        side = "south" if pin["y"] < middle else "north"
        for prefix in target["south"]:
            if name.startswith(prefix) and side != "south":
                failures.append(f"pin {name} is on the {side} edge")
        for prefix in target["north"]:
            if name.startswith(prefix) and side != "north":
                failures.append(f"pin {name} is on the {side} edge")
        if pin["layer"] not in LAYERS[:LAYERS.index(target["max_layer"]) + 1]:
            failures.append(f"pin {name} is on {pin['layer']}")
    stretch = (core_x1 - core_x0) / target["ports"]
    for bus in target["port_ordered"]:
        bits = sorted((bus_index(name), pin) for name, pin in design["pins"].items() if name.startswith(bus + "["))
        if not bits:
            failures.append(f"no pins of {bus}")
            continue
        per_port = max(1, len(bits) // target["ports"])
        for position, (index, pin) in enumerate(bits):
            port = position // per_port
            if not core_x0 + port * stretch - 1e-6 <= pin["x"] <= core_x0 + (port + 1) * stretch + 1e-6:
                failures.append(f"{bus}{index} lies outside the stretch of port {port}")

    # ROUTING LAYERS
    if settings["max_layer"] != target["max_layer"]:
        failures.append(f"setting max_layer {settings['max_layer']}, target {target['max_layer']}")
    allowed = set(LAYERS[:LAYERS.index(target["max_layer"]) + 1])
    for layer in sorted((design["special_layers"] | design["routed_layers"]) - allowed):
        failures.append(f"wires on {layer}")

    # SCAN CHAINS
    if settings["scan_max_length"] > target["max_chain"]:
        failures.append(f"setting scan_max_length {settings['scan_max_length']} over {target['max_chain']}")
    if chains is not None:
        count = 0
        for line in chains:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if not match:
                continue
            count += 1
            if int(match.group(3)) > target["max_chain"]:
                failures.append(f"chain {match.group(1)} holds {match.group(3)} flops")
            if " " in match.group(2) or "," in match.group(2):
                failures.append(f"chain {match.group(1)} mixes clocks")
        if count != int(settings["scan_chains"]):
            failures.append(f"{count} chains, expected {int(settings['scan_chains'])}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    level = os.path.splitext(os.path.basename(args.settings))[0]
    if level not in TARGETS:
        print(f"no targets for {level}")
        return 1
    settings = read_settings(args.settings)
    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    chains = None
    if args.chains:
        with open(args.chains) as handle:
            chains = handle.readlines()

    failures = check(level, settings, design, sizes, chains)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

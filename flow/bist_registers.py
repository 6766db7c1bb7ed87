#!/usr/bin/env python3
import argparse
import re
import sys

# Name and meaning of each field of a BIST register, by the signal that the
# register map reads. A field that is not listed here stops the script, so
# that the table never goes out of date silently.
FIELDS = {
    "busy": ("BUSY", "reads 1 while the test runs"),
    "done": ("DONE", "the last test finished"),
    "fail": ("FAIL", "the last test found a mismatch"),
    "row": ("FAIL_ROW", "macro row of the first mismatch, 0 while ``FAIL`` is 0"),
}
START_MEANING = "writing 1 starts the test"

# Registers that repeat, with the package constant that counts them
REPEATS = {"REG_BIST_BASE": "MACROS", "REG_QUEUE_BASE": "QUEUES", "REG_CREDIT_BASE": "PORTS"}

POINTER_LISTS = {"NEXT": "``next``", "PREV": "``prev``"}


def read_package(path):
    text = open(path).read()
    integers = {}
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda match: str(integers[match.group(0)]), value)
        if not re.fullmatch(r"[\d\s*+\-/()]+", expression):
            raise SystemExit(f"{path}: cannot evaluate {name} = {value}")
        integers[name] = int(eval(expression))
    addresses = {}
    for name, value in re.findall(r"parameter\s+logic\s*\[15:0\]\s*(REG_\w+)\s*=\s*16'h([0-9A-Fa-f_]+)\s*;", text):
        addresses[name] = int(value.replace("_", ""), 16)
    if not addresses:
        raise SystemExit(f"{path}: no REG_ address")
    return integers, addresses


def field_width(text, signal, integers):
    declaration = re.search(r"^\s*(?:input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*" + signal + r"\s*[,;)]", text, re.M)
    if not declaration:
        raise SystemExit(f"no declaration of {signal}")
    ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", declaration.group(1))
    # The first range runs over the macros; a second one is the field.
    if len(ranges) < 2:
        return 1
    high, low = (re.sub(r"\b[A-Z_]\w*\b", lambda match: str(integers[match.group(0)]), part) for part in ranges[-1])
    return int(eval(high)) - int(eval(low)) + 1


def read_register_map(path, integers):
    text = open(path).read()

    writable = set(re.findall(r"assign\s+is_\w+\s*=\s*\(access_addr\s*==\s*(REG_\w+)\)", text))
    if re.search(r"assign\s+is_bist\s*=\s*\(access_addr\[15:7\]\s*==\s*REG_BIST_BASE\[15:7\]\)", text):
        writable.add("REG_BIST_BASE")
    readable = set(re.findall(r"^\s*(REG_\w+)\[6:0\]\s*:", text, re.M))
    readable |= set(re.findall(r"^\s*(REG_\w+)\[15:7\]\s*:", text, re.M))

    start = re.search(r"assign\s+start_request\s*=.*?access_wdata\[(\d+)\]\s*;", text, re.S)
    if not start:
        raise SystemExit(f"{path}: no BIST start decode")

    block = re.search(r"REG_BIST_BASE\[15:7\]\s*:\s*begin(.*?)\bend\b", text, re.S)
    concatenation = re.search(r"read_value\s*=\s*\{(.*?)\}\s*;", block.group(1) if block else "", re.S)
    if not concatenation:
        raise SystemExit(f"{path}: no read of the BIST registers")
    fields = []
    bit = 0
    for part in reversed([part.strip() for part in concatenation.group(1).split(",")]):
        constant = re.fullmatch(r"(\d+)'d0", part)
        if constant:
            bit += int(constant.group(1))
            continue
        signal = re.fullmatch(r"(bist_(\w+))\[bist_index\]", part)
        if not signal:
            raise SystemExit(f"{path}: unknown part {part} of the BIST read")
        width = field_width(text, signal.group(1), integers)
        fields.append((bit, width, signal.group(2)))
        bit += width
    if bit != 32:
        raise SystemExit(f"{path}: the BIST read holds {bit} bits, not 32")
    return writable, readable, int(start.group(1)), fields


def macro_names(integers):
    names = {}

    def name(index, text):
        if index in names:
            raise SystemExit(f"macro index {index} is given twice: {names[index]} and {text}")
        names[index] = text

    banks = integers["BANKS"]
    for index in range(integers["SLICES"] * banks):
        name(index, f"slice {index // banks}, bank {index % banks}")
    half = integers["CELLS"] // 2
    for constant, index in integers.items():
        pointer = re.fullmatch(r"BIST_(NEXT|PREV)_(LO|HI)", constant)
        if pointer:
            first = 0 if pointer.group(2) == "LO" else half
            name(index, f"{POINTER_LISTS[pointer.group(1)]} pointers, addresses {first:,} to {first + half - 1:,}")
    for bank in range(integers["MACROS"] - integers["BIST_FREE_0"]):
        name(integers["BIST_FREE_0"] + bank, f"free list of bank {bank}")
    missing = [index for index in range(integers["MACROS"]) if index not in names]
    if missing:
        raise SystemExit(f"macro indices without a macro: {missing}")
    return names


def bits(low, width):
    return str(low) if width == 1 else f"{low + width - 1}:{low}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def document(integers, addresses, writable, readable, start_bit, fields, names, sources):
    macros = integers["MACROS"]
    base = addresses["REG_BIST_BASE"]
    lines = [
        f".. Generated by flow/bist_registers.py from {' and '.join(sources)}. Do not edit.",
        "",
        "BIST registers",
        "==============",
        "",
        f"Each of the {macros} macros of Kavieng-QM has its own memory BIST engine, started and read",
        f"through one register of the register port. The register of macro ``i`` is at 0x{base:04X} + 4i.",
        "Addresses are byte addresses, and every register is 32 bits wide.",
        "",
        "Register map",
        "------------",
        "",
    ]
    rows = []
    for name, address in sorted(addresses.items(), key=lambda item: item[1]):
        access = ("R" if name in readable else "") + ("W" if name in writable else "")
        label = name.removeprefix("REG_")
        if name in REPEATS:
            count = integers[REPEATS[name]]
            label = f"``{label.removesuffix('_BASE')}[i]``, i from 0 to {count - 1}"
            place = f"0x{address:04X} + 4i"
        else:
            label = f"``{label}``"
            place = f"0x{address:04X}"
        rows.append([place, label, access or "none"])
    lines += table(["address", "register", "access"], rows)

    lines += ["Macro index", "-----------", ""]
    rows = [[str(index), f"0x{base + 4 * index:04X}", names[index]] for index in range(macros)]
    lines += table(["index", "address", "macro"], rows)

    lines += ["Fields", "------", ""]
    rows = []
    for low, width, signal in fields:
        if signal not in FIELDS:
            raise SystemExit(f"no name listed for field {signal}")
        field, meaning = FIELDS[signal]
        if low == start_bit:
            rows.append([bits(low, width), f"``START`` / ``{field}``", "W / R", f"{START_MEANING}; {meaning}"])
        else:
            rows.append([bits(low, width), f"``{field}``", "R", meaning])
    if start_bit not in [low for low, _, _ in fields]:
        rows.insert(0, [str(start_bit), "``START``", "W", START_MEANING])
    lines += table(["bits", "name", "access", "meaning"], rows)
    lines += ["Bits not listed read as 0.", ""]

    status = sorted((value, name.removeprefix("ST_")) for name, value in integers.items() if name.startswith("ST_"))
    lines += ["Status bits", "-----------", "", "``STATUS`` holds these bits.", ""]
    lines += table(["bit", "name"], [[str(value), f"``{name}``"] for value, name in status])
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/qm_pkg.sv")
    parser.add_argument("--registers", default="rtl/qm_regs.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    integers, addresses = read_package(args.package)
    writable, readable, start_bit, fields = read_register_map(args.registers, integers)
    names = macro_names(integers)
    text = document(integers, addresses, writable, readable, start_bit, fields, names,
                    ["rtl/qm_pkg.sv", "rtl/qm_regs.sv"])
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

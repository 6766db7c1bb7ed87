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

# The file that holds the March engines of each macro class
ENGINE_FILES = {"bank": "qm_slice_bist.sv", "pointer": "qm_pointer_bank.sv", "free": "qm_free_list.sv"}
ON_MISMATCH = {False: "runs to its end", True: "stops at the first mismatch"}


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
    identifier = re.search(r"parameter\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if not identifier:
        raise SystemExit(f"{path}: no ID_VALUE")
    return integers, addresses, int(identifier.group(1).replace("_", ""), 16)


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


def read_engines(path):
    text = open(path).read()
    engines = re.findall(r"\bqm_march\s*#\s*\((.*?)\)\s*u_march\b", text, re.S)
    if not engines:
        raise SystemExit(f"{path}: no March engine")
    stops = {re.search(r"\.STOP_ON_FAIL\s*\(\s*1'b1\s*\)", parameters) is not None for parameters in engines}
    if len(stops) != 1:
        raise SystemExit(f"{path}: its engines differ in STOP_ON_FAIL")
    return stops.pop()


def macro_names(integers):
    names = {}

    def name(index, kind, text):
        if index in names:
            raise SystemExit(f"macro index {index} is given twice: {names[index][1]} and {text}")
        names[index] = (kind, text)

    banks = integers["BANKS"]
    for index in range(integers["SLICES"] * banks):
        name(index, "bank", f"slice {index // banks}, bank {index % banks}")
    half = integers["CELLS"] // 2
    for constant, index in integers.items():
        pointer = re.fullmatch(r"BIST_(NEXT|PREV)_(LO|HI)", constant)
        if pointer:
            first = 0 if pointer.group(2) == "LO" else half
            name(index, "pointer", f"{POINTER_LISTS[pointer.group(1)]} pointers, addresses {first:,} to {first + half - 1:,}")
    for bank in range(integers["MACROS"] - integers["BIST_FREE_0"]):
        name(integers["BIST_FREE_0"] + bank, "free", f"free list of bank {bank}")
    missing = [index for index in range(integers["MACROS"]) if index not in names]
    if missing:
        raise SystemExit(f"macro indices without a macro: {missing}")
    return names


class Revision:
    def __init__(self, rtl, package=None):
        self.integers, self.addresses, self.identifier = read_package(package or f"{rtl}/qm_pkg.sv")
        self.writable, self.readable, self.start_bit, self.fields = read_register_map(f"{rtl}/qm_regs.sv", self.integers)
        self.names = macro_names(self.integers)
        self.stops = {kind: read_engines(f"{rtl}/{file}") for kind, file in ENGINE_FILES.items()}
        self.number = self.identifier & 0xFF

    def registers(self):
        rows = {}
        for name, address in sorted(self.addresses.items(), key=lambda item: item[1]):
            access = ("R" if name in self.readable else "") + ("W" if name in self.writable else "")
            label = name.removeprefix("REG_")
            if name in REPEATS:
                count = self.integers[REPEATS[name]]
                label = f"``{label.removesuffix('_BASE')}[i]``, i from 0 to {count - 1}"
                place = f"0x{address:04X} + 4i"
            else:
                label = f"``{label}``"
                place = f"0x{address:04X}"
            rows[name] = [place, label, access or "none"]
        return rows

    def macros(self):
        base = self.addresses["REG_BIST_BASE"]
        return {index: [str(index), f"0x{base + 4 * index:04X}", text, ON_MISMATCH[self.stops[kind]]]
                for index, (kind, text) in sorted(self.names.items())}

    def field_rows(self):
        rows = []
        for low, width, signal in self.fields:
            if signal not in FIELDS:
                raise SystemExit(f"no name listed for field {signal}")
            field, meaning = FIELDS[signal]
            if low == self.start_bit:
                rows.append([bits(low, width), f"``START`` / ``{field}``", "W / R", f"{START_MEANING}; {meaning}"])
            else:
                rows.append([bits(low, width), f"``{field}``", "R", meaning])
        if self.start_bit not in [low for low, _, _ in self.fields]:
            rows.insert(0, [str(self.start_bit), "``START``", "W", START_MEANING])
        return rows

    def status(self):
        return {value: name.removeprefix("ST_") for name, value in self.integers.items() if name.startswith("ST_")}


def bits(low, width):
    return str(low) if width == 1 else f"{low + width - 1}:{low}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def spans(indices):
    groups = []
    for index in sorted(indices):
        if groups and index == groups[-1][1] + 1:
            groups[-1][1] = index
        else:
            groups.append([index, index])
    return groups


def differences(base, revision):
    rows = []
    if base.identifier != revision.identifier:
        rows.append(["``ID``", f"0x{base.identifier:08X}", f"0x{revision.identifier:08X}"])

    # registers, by name
    old, new = base.registers(), revision.registers()
    for name in sorted(set(old) | set(new), key=lambda name: (new.get(name) or old.get(name))[0]):
        if old.get(name) != new.get(name):
            label = (new.get(name) or old.get(name))[1]
            rows.append([label] + [f"{row[0]}, {row[2]}" if row else "none" for row in (old.get(name), new.get(name))])

    # fields, by bits
    old = {row[0]: row for row in base.field_rows()}
    new = {row[0]: row for row in revision.field_rows()}
    for field in sorted(set(old) | set(new), key=lambda field: int(field.split(":")[-1])):
        if old.get(field) != new.get(field):
            rows.append([f"``BIST[i]`` bits {field}"] + [f"{row[1]}, {row[2]}" if row else "none" for row in (old.get(field), new.get(field))])

    old, new = base.status(), revision.status()
    for bit in sorted(set(old) | set(new)):
        if old.get(bit) != new.get(bit):
            rows.append([f"``STATUS`` bit {bit}"] + [f"``{name}``" if name else "not used" for name in (old.get(bit), new.get(bit))])

    # macros, in runs of indices that changed alike
    old, new = base.macros(), revision.macros()
    changes = {}
    for index in sorted(set(old) | set(new)):
        for column, what in ((2, "macro"), (3, "a test that finds a mismatch")):
            before = old[index][column] if index in old else "none"
            after = new[index][column] if index in new else "none"
            if before != after:
                changes.setdefault((what, before, after), []).append(index)
    for (what, before, after), indices in changes.items():
        for first, last in spans(indices):
            macros = f"``BIST[{first}]``" if first == last else f"``BIST[{first}]`` to ``BIST[{last}]``"
            rows.append([f"{macros}, {what}", before, after])
    return rows


def document(revision, base=None):
    macros = revision.integers["MACROS"]
    bist_base = revision.addresses["REG_BIST_BASE"]
    against = f" against revision 0x{base.number:02X}" if base else ""
    lines = [
        f".. Generated by flow/bist_registers.py from the RTL of revision 0x{revision.number:02X}{against}. Do not edit.",
        "",
        "BIST registers",
        "==============",
        "",
        f"Each of the {macros} macros of Kavieng-QM has its own memory BIST engine, started and read",
        f"through one register of the register port. The register of macro ``i`` is at 0x{bist_base:04X} + 4i.",
        "Addresses are byte addresses, and every register is 32 bits wide.",
        "",
        f"This map is that of revision 0x{revision.number:02X}, in which ``ID`` reads 0x{revision.identifier:08X}.",
        "",
        "Register map",
        "------------",
        "",
    ]
    lines += table(["address", "register", "access"], list(revision.registers().values()))

    lines += ["Macro index", "-----------", ""]
    lines += table(["index", "address", "macro", "test that finds a mismatch"], list(revision.macros().values()))

    lines += ["Fields", "------", ""]
    lines += table(["bits", "name", "access", "meaning"], revision.field_rows())
    lines += ["Bits not listed read as 0.", ""]

    lines += ["Status bits", "-----------", "", "``STATUS`` holds these bits.", ""]
    lines += table(["bit", "name"], [[str(bit), f"``{name}``"] for bit, name in sorted(revision.status().items())])

    if base:
        title = f"Differences from revision 0x{base.number:02X}"
        lines += [title, "-" * len(title), ""]
        rows = differences(base, revision)
        if rows:
            lines += table(["register or field", f"revision 0x{base.number:02X}", f"revision 0x{revision.number:02X}"], rows)
        else:
            lines += ["None.", ""]
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", help="the package, if not the one in --rtl")
    parser.add_argument("--base-rtl", help="the RTL of the revision to compare with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revision = Revision(args.rtl, args.package)
    base = Revision(args.base_rtl) if args.base_rtl else None
    with open(args.out, "w") as handle:
        handle.write(document(revision, base))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"no module {args.top} in {args.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(names) - len(kept) != len(args.ports):
        print(f"ports {args.ports} not all found in the header of {args.top}")
        return 1
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The outputs stay as internal nets, so their drivers still load them.
    for port in args.ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            print(f"no output declaration of {port}")
            return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

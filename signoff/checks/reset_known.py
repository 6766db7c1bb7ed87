#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGNALS = ("rx_ready", "tx_valid", "tx_first", "tx_class", "reg_ack")


def read_run(name, log):
    if not log.is_file():
        return f"{name} not run", [f"{log} is missing"]
    text = log.read_text()
    known = re.search(r"RESET_KNOWN control outputs known in all (\d+) cycles", text)
    unknown = re.search(r"RESET_KNOWN control outputs unknown in (\d+) of (\d+) cycles", text)
    if known and not unknown:
        return f"{name} known in {known.group(1)} cycles", []
    if not unknown:
        tail = " / ".join(line.strip() for line in text.splitlines()[-3:])
        return f"{name} did not finish", [f"{name}: {tail or 'empty log'}"]
    signals = set()
    for line in re.findall(r"^UNKNOWN at .*$", text, re.M):
        for signal in SIGNALS:
            value = re.search(rf"{signal} (\S+)", line)
            if value and re.search(r"[xXzZ]", value.group(1)):
                signals.add(signal)
    names = ", ".join(signal for signal in SIGNALS if signal in signals)
    return (f"{name} unknown in {unknown.group(1)} of {unknown.group(2)} cycles ({names})",
            [f"{name}: {names} unknown after reset"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    figures, failures = [], []
    for name, log in args.run:
        figure, problems = read_run(name, Path(log))
        figures.append(figure)
        failures += problems
    verdict = "FAIL" if failures else "PASS"
    head = f"{verdict} reset_known: {'; '.join(figures)}"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(head + "\n" + "\n".join(failures) + ("\n" if failures else ""))
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

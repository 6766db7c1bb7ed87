#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# set, what it runs and the outcome it must have
SETS = (
    ("rtl", "revision RTL", "pass"),
    ("release", "release RTL", "fail"),
    ("netlist", "revision netlists", "pass"),
)
TIMEOUT_STATUS = 124
# A bench that reports its checks with $error ends the simulator with status 1.
ERROR_STATUS = 1
ERROR_LINE = re.compile(r"ERROR(?: cycle \d+|: \S+:\d+): (.*)")


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def read_lines(path):
    return path.read_text().splitlines() if path.is_file() else []


# RUNS
def bench_runs(configs, top):
    for config in configs:
        with open(config, "rb") as handle:
            tables = tomllib.load(handle).get("extra_bench", [])
        for bench in tables:
            if bench.get("top") == top:
                return bench.get("plusargs", [])
    return []


# ONE RUN
def read_run(log, status):
    """The bench's verdict, its cycle count and the failed checks, or why there is none."""
    if status is None:
        return "not run", None, []
    if status == TIMEOUT_STATUS:
        return "timed out", None, []
    if not log.is_file():
        return "left no log", None, []
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [match.group(1) for match in map(ERROR_LINE.match, lines) if match]
    cycles = None
    for line in lines:
        match = re.fullmatch(r"\S+: (\d+) cycles", line)
        if match:
            cycles = int(match.group(1))
    last = lines[-1] if lines else "empty log"
    if status == 0 and last == "BENCH PASS":
        return "pass", cycles, errors
    if status in (0, ERROR_STATUS) and re.fullmatch(r"BENCH FAIL: [1-9]\d* checks failed", last):
        return "fail", cycles, errors
    if status != 0:
        return f"the simulator exited {status} ({last})", cycles, errors
    if last.startswith("BENCH FAIL"):
        return last.removeprefix("BENCH FAIL: "), cycles, errors
    return f"no verdict ({last})", cycles, errors


def failed_checks(errors):
    """Failed checks counted by the register or field that each names first (ID 1, BIST 42)."""
    counts = {}
    for error in errors:
        key = re.split(r"[\s:]", error, maxsplit=1)[0]
        counts[key] = counts.get(key, 0) + 1
    plural = "" if len(errors) == 1 else "s"
    return f"{len(errors)} check{plural} ({', '.join(f'{key} {count}' for key, count in counts.items())})"


def judge_run(label, plusargs, outcome, expected, may_pass, cycles, errors, seconds):
    timing = f"{cycles} cycles, {seconds} s" if cycles is not None else f"{seconds} s"
    if outcome == "pass" and expected == "pass":
        return True, f"PASS {label} {plusargs}: BENCH PASS, {timing}"
    if outcome == "fail" and expected == "fail":
        return True, f"PASS {label} {plusargs}: BENCH FAIL as it must, {failed_checks(errors)}"
    if outcome == "pass" and may_pass:
        return True, f"PASS {label} {plusargs}: BENCH PASS, listed as a run that cannot fail on the release"
    if outcome == "pass":
        return False, f"FAIL {label} {plusargs}: BENCH PASS where it must fail, {timing}"
    if outcome == "fail":
        first = f", first {errors[0]}" if errors else ""
        return False, f"FAIL {label} {plusargs}: BENCH FAIL, {failed_checks(errors)}{first}"
    return False, f"FAIL {label} {plusargs}: {outcome}"


# SUMMARY
def judge(args):
    work = args.work
    plusargs_lines = [line.strip() for line in read_lines(work / "runs.txt") if line.strip()]
    statuses = {}
    for line in read_lines(work / "status.txt"):
        fields = line.split(maxsplit=3)
        if len(fields) == 4:
            statuses[(fields[0], fields[3])] = (int(fields[1]), fields[2])
    may_pass = set(args.may_pass.split())

    lines, checks, good = [], [], 0
    for name, label, expected in SETS:
        for plusargs in plusargs_lines:
            status, seconds = statuses.get((name, plusargs), (None, "0"))
            log = work / f"{name}.{run_name(plusargs)}.log"
            outcome, cycles, errors = read_run(log, status)
            ok, line = judge_run(label, plusargs, outcome, expected, run_name(plusargs) in may_pass, cycles, errors,
                                 seconds)
            good += ok
            lines.append(line)
            if name == "release":
                checks += [f"{plusargs}: {error}" for error in errors]

    total = len(SETS) * len(plusargs_lines)
    verdict = "PASS" if total and good == total else "FAIL"
    lines.append(f"{verdict} eco-bench {args.name}: {good} of {total} runs as expected"
                 + ("" if plusargs_lines else ", no runs in the configuration"))
    args.out.write_text("\n".join(lines) + "\n")
    (work / "release_checks.txt").write_text("".join(f"{check}\n" for check in checks))
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("--top", required=True)
    runs.add_argument("configs", nargs="+")
    summary = commands.add_parser("judge")
    summary.add_argument("--name", required=True)
    summary.add_argument("--work", type=Path, required=True)
    summary.add_argument("--may-pass", default="")
    summary.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "runs":
        print("\n".join(bench_runs(args.configs, args.top)))
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

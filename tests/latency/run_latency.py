#!/usr/bin/env python3
"""Runs the testbench's latency and workload tests on the RTL and the netlists, and tables the figures."""

import argparse
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib

LEVELS = {
    "rtl": "RTL",
    "tile": "tile netlist",
    "full": "full netlist",
}

CLASSES = [
    ("elementwise", "element-wise"),
    ("horizontal_fp64", "horizontal FP64"),
    ("horizontal_fp32", "horizontal FP32"),
    ("horizontal_fp16", "horizontal FP16"),
    ("horizontal_bf16", "horizontal BF16"),
    ("horizontal_fp8", "horizontal FP8"),
]

# the plan's latencies, in cycles from the read edge
PLAN = {
    "elementwise": 5,
    "horizontal_fp64": 13,
    "horizontal_fp32": 17,
    "horizontal_fp16": 21,
    "horizontal_bf16": 21,
    "horizontal_fp8": 25,
}
PLAN_RATE = 1.0

FIGURE = re.compile(r"^FIGURE ([a-z0-9_]+) (\S+)$")
LATENCY_VALUE = re.compile(r"^\d+$")
RATE_VALUE = re.compile(r"^\d+\.\d+$")
EXPECTED_FIGURES = {
    "latency": [f"latency_{name}" for name, _ in CLASSES],
    "workload": ["adds_per_cycle"],
}


def read_bounds(path):
    goals = {goal.get("figure"): goal for goal in tomllib.loads(path.read_text()).get("goal", [])}
    bounds = {}
    for name, _ in CLASSES:
        goal = goals.get(f"bench_max_latency_{name}", {})
        if "max" not in goal:
            raise ValueError(f"no max of bench_max_latency_{name} in {path}")
        bounds[name] = goal["max"]
    goal = goals.get("bench_adds_per_cycle", {})
    if "min" not in goal:
        raise ValueError(f"no min of bench_adds_per_cycle in {path}")
    bounds["adds_per_cycle"] = goal["min"]
    return bounds


def simulate(command, log, limit):
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def judge(test, status, lines, limit):
    """The run's figures and the reasons why it failed."""
    reasons = []
    if status is None:
        reasons.append(f"no end within {limit} s")
    elif status != 0:
        reasons.append(f"exit status {status}")
    reasons += [line[:160] for line in lines if line.startswith("ERROR")][:4]
    if any("BENCH FAIL" in line for line in lines):
        reasons.append("the testbench reports BENCH FAIL")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        reasons.append(f"last line is not BENCH PASS: {last[:100]!r}")

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            reasons.append(f"unparsed line: {line[:100]!r}")
            continue
        name, value = match.groups()
        if name not in EXPECTED_FIGURES[test]:
            reasons.append(f"unexpected figure: {line[:100]!r}")
        elif name in figures:
            reasons.append(f"{name} printed twice")
        elif not (RATE_VALUE if name == "adds_per_cycle" else LATENCY_VALUE).match(value):
            reasons.append(f"unparsed value: {line[:100]!r}")
        else:
            figures[name] = float(value) if name == "adds_per_cycle" else int(value)
    for name in EXPECTED_FIGURES[test]:
        if name not in figures:
            reasons.append(f"no FIGURE {name} line")
    return figures, reasons


def compare(figures, bounds):
    reasons = []
    for name, _ in CLASSES:
        value = figures.get(f"latency_{name}")
        if value is None:
            continue
        if value != PLAN[name]:
            reasons.append(f"latency_{name} is {value} where the plan gives {PLAN[name]}")
        if value > bounds[name]:
            reasons.append(f"latency_{name} is {value}, over its bound of {bounds[name]}")
    rate = figures.get("adds_per_cycle")
    if rate is not None and rate < bounds["adds_per_cycle"]:
        reasons.append(f"adds_per_cycle is {rate}, under its bound of {bounds['adds_per_cycle']}")
    return reasons


def table(levels, figures, bounds):
    header = ["latency class", "bound", "plan"] + [LEVELS[level] for level in levels]
    rows = []
    for name, title in CLASSES:
        cells = [str(figures[level].get(f"latency_{name}", "-")) for level in levels]
        rows.append([title, str(bounds[name]), str(PLAN[name])] + cells)
    cells = [f"{figures[level]['adds_per_cycle']:.4f}" if "adds_per_cycle" in figures[level] else "-" for level in levels]
    rows.append(["adds a cycle, at least", f"{bounds['adds_per_cycle']:.1f}", f"{PLAN_RATE:.1f}"] + cells)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        text = row[0].ljust(widths[0])
        text += "".join("  " + cell.rjust(width) for cell, width in zip(row[1:], widths[1:]))
        lines.append(text.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command line, without sources")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources, after the design's")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "SOURCE"),
                        help=f"one of {', '.join(LEVELS)}, then its sources")
    parser.add_argument("--test", action="append", required=True, choices=sorted(EXPECTED_FIGURES))
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="sign-off limits with the latency goals")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        bounds = read_bounds(args.limits)
    except (OSError, ValueError) as error:
        print(f"latency: FAIL, no bounds: {error}")
        return 1

    levels = [level[0] for level in args.level]
    if any(level not in LEVELS for level in levels) or len(set(levels)) != len(levels) \
            or any(len(level) < 2 for level in args.level):
        print(f"latency: FAIL, levels must be distinct, each one of {', '.join(LEVELS)} with its sources")
        return 1

    simulator = shlex.split(args.sim)
    figures = {level: {} for level in levels}
    verdicts = []
    failed = False
    for level, *sources in args.level:
        missing = [source for source in sources + args.bench if not pathlib.Path(source).is_file()]
        for test in args.test:
            run = f"{level} {test}"
            if missing:
                verdicts.append(f"{run}: FAIL, missing {' '.join(missing)}")
                failed = True
                continue
            folder = args.out / level
            folder.mkdir(parents=True, exist_ok=True)
            log = folder / f"{test}.log"
            status, seconds = simulate(simulator + sources + args.bench + [f"+test={test}"], log, args.timeout)
            lines = log.read_text(errors="replace").splitlines()
            found, reasons = judge(test, status, lines, args.timeout)
            reasons += compare(found, bounds)
            figures[level].update(found)
            if reasons:
                failed = True
                verdicts.append(f"{run}: FAIL after {seconds:.1f} s ({log})")
                verdicts += [f"  {reason}" for reason in reasons]
            else:
                verdicts.append(f"{run}: pass, {seconds:.1f} s")

    report = table(levels, figures, bounds) + [""] + verdicts + ["", "latency: " + ("FAIL" if failed else "PASS")]
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "latency.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the four-state reset check of vfa_top and compares its runs."""

import argparse
import pathlib
import shlex
import subprocess
import sys


def simulate(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    return status, log.read_text(errors="replace").splitlines()


def verdict(test, status, lines):
    """Reasons why a run failed, none when it passed."""
    reasons = [line for line in lines if " is unknown " in line]
    reasons += [line for line in lines if line.startswith("XCHECK FAIL")]
    if status != 0 and not reasons:
        reasons = [f"exit status {status}"] + lines[-8:]
    if f"XCHECK PASS {test}" not in lines and not reasons:
        reasons = ["no XCHECK PASS line"] + lines[-8:]
    return reasons


def first_difference(expected, found):
    for index, (want, got) in enumerate(zip(expected, found)):
        if want != got:
            return index, want, got
    if len(expected) != len(found):
        index = min(len(expected), len(found))
        missing = "(end)"
        return index, expected[index] if index < len(expected) else missing, found[index] if index < len(found) else missing
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command line, without sources")
    parser.add_argument("--start-options", default="", help="options common to every two-state start")
    parser.add_argument("--start", action="append", default=[], help="options of one two-state start")
    parser.add_argument("--variant", action="append", default=[], help="plusargs of a four-state run to compare")
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(args.sim)
    failed = False

    for test in args.test:
        log = args.out / f"{test}.log"
        status, lines = simulate(simulator + args.sources + [f"+test={test}"], log)
        reasons = verdict(test, status, lines)
        samples = [line for line in lines if line.startswith("SAMPLE ")]
        if not reasons and not samples:
            reasons = ["no SAMPLE lines"]
        if reasons:
            failed = True
            print(f"{test}: FAIL from all-unknown state ({log})")
            for reason in reasons[:4]:
                print(f"  {reason}")
            continue

        # A register that the four-state run resets only through an unknown
        # clock edge shows up from a two-state start, and one that a reset
        # misses shows up after another history.
        runs = [(f"start{number}", f"two-state start {start}", shlex.split(args.start_options) + shlex.split(start), [])
                for number, start in enumerate(args.start, 1)]
        runs += [(f"variant{number}", f"variant {variant}", [], shlex.split(variant))
                 for number, variant in enumerate(args.variant, 1)]
        differing = 0
        for name, title, options, plusargs in runs:
            run_log = args.out / f"{test}.{name}.log"
            status, run_lines = simulate(simulator + options + args.sources + [f"+test={test}"] + plusargs, run_log)
            reasons = verdict(test, status, run_lines)
            difference = first_difference(samples, [line for line in run_lines if line.startswith("SAMPLE ")])
            if difference:
                index, want, got = difference
                reasons.append(f"sample {index + 1} differs from the four-state run: {got[:90]!r}, there {want[:90]!r}")
            if reasons:
                differing += 1
                failed = True
                print(f"{test}: FAIL from {title} ({run_log})")
                for reason in reasons[:4]:
                    print(f"  {reason}")

        if not differing:
            print(f"{test}: pass, {len(samples)} samples known after reset and equal in {len(runs)} more runs")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

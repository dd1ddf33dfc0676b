#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATUSES = ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT")

parser = argparse.ArgumentParser()
parser.add_argument("workdir", type=Path)
parser.add_argument("--fails", metavar="PROPERTY",
                    help="expect a counterexample from the initial state on PROPERTY")
args = parser.parse_args()

task = args.workdir.name


def stop(message):
    print(f"formal {task}: {message}")
    sys.exit(1)


status_file = args.workdir / "status"
log_file = args.workdir / "logfile.txt"
config_file = args.workdir / "config.sby"
for path in (status_file, log_file, config_file):
    if not path.is_file():
        stop(f"no {path.name} in {args.workdir}")

# the status file and the DONE line must agree, because the exit status of sby
# alone is not trusted
words = status_file.read_text().split()
if not words or words[0] not in STATUSES:
    stop(f"unreadable status file: {status_file.read_text().strip()!r}")
status = words[0]

log = log_file.read_text().splitlines()
done = [match for match in (re.search(r"DONE \((\w+), rc=(\d+)\)", line) for line in log) if match]
if len(done) != 1:
    stop(f"{len(done)} DONE lines in {log_file}")
if done[0].group(1) != status:
    stop(f"status file says {status}, the log says {done[0].group(1)}")

modes = re.findall(r"^\s*mode\s+(\w+)", config_file.read_text(), re.MULTILINE)
depths = re.findall(r"^\s*depth\s+(\d+)", config_file.read_text(), re.MULTILINE)
if len(modes) != 1 or len(depths) != 1:
    stop("no single mode and depth in config.sby")
mode = modes[0]
depth = int(depths[0])

# counterexamples by the check that found them
failed = {"basecase": [], "induction": []}
section = "basecase"
reached = []
for line in log:
    trace = re.search(r"summary: counterexample trace(?: \[(\w+)\])?:", line)
    if trace:
        section = trace.group(1) or "basecase"
        failed.setdefault(section, [])
        continue
    assertion = re.search(r"summary:\s+failed assertion (\S+) at ", line)
    if assertion:
        failed[section].append(assertion.group(1).replace("\\", ""))
        continue
    cover = re.search(r"Reached cover statement in step \d+ at \S+: \S*?\.?(\w+)$", line)
    if cover:
        reached.append(cover.group(1))


# the property's path below the check module
def short(name):
    return name.split("u_check.")[-1]


def named(name, wanted):
    return name == wanted or name.endswith("." + wanted)


for section in failed:
    failed[section] = sorted(set(failed[section]))

if args.fails:
    if status != "FAIL":
        stop(f"{status}, where a counterexample on {args.fails} was expected")
    hits = [name for name in failed["basecase"] if named(name, args.fails)]
    if not hits:
        found = ", ".join(short(name) for name in failed["basecase"]) or "no property"
        stop(f"FAIL on {found}, not on {args.fails}")
    others = sorted({short(name) for name in failed["basecase"] if name not in hits})
    also = f" (also {', '.join(others)})" if others else ""
    print(f"formal {task}: FAIL on {args.fails}{also}, as expected")
    sys.exit(0)

if status != "PASS":
    found = ", ".join(sorted({short(name) for name in failed["basecase"] + failed["induction"]}))
    stop(f"{status}{' on ' + found if found else ''}")
if mode == "prove":
    if not any("successful proof by k-induction" in line for line in log):
        stop("PASS without a proof by k-induction")
    print(f"formal {task}: PASS, proved by k-induction at depth {depth} steps")
elif mode == "cover":
    if not reached:
        stop("PASS with no cover reached")
    print(f"formal {task}: PASS, reached {', '.join(sorted(set(reached)))}")
else:
    stop(f"mode {mode} is not checked here")

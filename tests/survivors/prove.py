#!/usr/bin/env python3
"""Induction over a miter of FOLDER/in/golden.gates.v and FOLDER/in/changed.gates.v."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
START = time.time()

# one clock, registers as latches of an and-inverter graph
AIGER_SCRIPT = ("read_verilog -icells {m}/golden.v {m}/changed.v; read_verilog {m}/miter.v; hierarchy -top survivor_miter; "
                "proc; flatten; techmap; opt_clean; dffunmap; formalff -clk2ff; setundef -init -zero; aigmap; opt_clean; "
                "write_aiger -zinit -map {m}/miter.aim {m}/miter.aig")


def run(command, log, limit):
    limit = int(limit - (time.time() - START))
    if limit <= 0:
        return "no time left of the budget"
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, check=True)
        except subprocess.TimeoutExpired:
            return "time-out after %d s" % limit
        except subprocess.CalledProcessError as error:
            return "exit %d" % error.returncode
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-frames", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--boxes", help="Verilog declarations of the black boxes")
    parser.add_argument("--differ", action="append", default=[])
    parser.add_argument("--relax", action="append", default=[])
    parser.add_argument("--relations", help="file of relations, one a line, as miter.py --relate takes them")
    parser.add_argument("--base", type=int, required=True, help="cycles of the bounded check, at least")
    parser.add_argument("--depth", type=int, required=True, help="cycles of the induction, at most")
    parser.add_argument("--expect", choices=("equal", "different"), required=True)
    parser.add_argument("--limit", type=int, required=True, help="seconds of wall time for the whole proof")
    options = parser.parse_args()

    folder = options.folder
    model = os.path.join(folder, "model")
    os.makedirs(model, exist_ok=True)

    # cycle models
    for role in ("golden", "changed"):
        command = [sys.executable, os.path.join(HERE, "cycle_model.py"), os.path.join(folder, "in", role + ".gates.v"),
                   "--module", role, "--clock-gate", options.clock_gate, "--registers", os.path.join(model, role + ".registers"),
                   "--box-pins", os.path.join(model, role + ".pins"), "-o", os.path.join(model, role + ".v")]
        command += ["--clock=" + clock for clock in options.clock] + (["--boxes", options.boxes] if options.boxes else [])
        failed = run(command, os.path.join(model, role + ".log"), options.limit)
        if failed:
            sys.exit("prove: the cycle model of the %s design failed (%s), see %s/%s.log" % (role, failed, model, role))
    for kind in ("registers", "pins"):
        if open(os.path.join(model, "golden." + kind)).read() != open(os.path.join(model, "changed." + kind)).read():
            sys.exit("prove: the two designs have different %s" % kind)

    # miter
    command = [sys.executable, os.path.join(HERE, "miter.py"), "--golden", os.path.join(model, "golden.v") + ":golden",
               "--changed", os.path.join(model, "changed.v") + ":changed", "--reset-frames", str(options.reset_frames),
               "--registers", os.path.join(model, "golden.registers"), "-o", os.path.join(model, "miter.v")]
    command += ["--clock=" + clock for clock in options.clock] + ["--reset=" + item for item in options.reset]
    command += ["--hold=" + item for item in options.hold] + ["--differ=" + item for item in options.differ]
    command += ["--relax=" + item for item in options.relax]
    if options.relations:
        command += ["--relate=" + line.strip() for line in open(options.relations) if line.strip() and not line.startswith("#")]
    if options.boxes:
        command += ["--box-pins", os.path.join(model, "golden.pins")]
    failed = run(command, os.path.join(model, "miter.log"), options.limit)
    if failed:
        sys.exit("prove: the miter could not be written (%s), see %s/miter.log" % (failed, model))
    failed = run(["yosys", "-q", "-p", AIGER_SCRIPT.format(m=model)], os.path.join(model, "aiger.log"), options.limit)
    if failed:
        sys.exit("prove: the miter could not be written as AIGER (%s), see %s/aiger.log" % (failed, model))

    def bounded(frames):
        log = os.path.join(model, "base_%d.log" % frames)
        failed = run(["yosys-abc", "-c", "read_aiger %s/miter.aig; strash; bmc3 -F %d" % (model, frames)], log, options.limit)
        text = open(log).read()
        found = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
        if found:
            return "different: the designs part in cycle %s after the reset" % found.group(1)
        if failed or not re.search(r"No output asserted in %d frames" % frames, text):
            return "no answer: the bounded check of %d cycles did not finish (%s)" % (frames, failed or "see " + log)
        return None

    # A short bounded check first finds most differences at once. The
    # induction then gives the depth that the bounded check has to reach.
    verdict = bounded(options.base)
    if verdict is None:
        log = os.path.join(model, "step.log")
        failed = run(["yosys-abc", "-c", "read_aiger %s/miter.aig; strash; ind -F %d -v" % (model, options.depth)], log, options.limit)
        closed = None if failed else re.search(r"Completed (\d+) iterations.\s+Networks are equivalent", open(log).read())
        if not closed:
            # a difference deeper than the first bounded check shows here
            verdict = bounded(options.depth) or \
                "no answer: the induction does not close within %d cycles (%s)" % (options.depth, failed or "see " + log)
        else:
            depth = int(closed.group(1))
            frames = max(options.base, depth + 1)
            verdict = (bounded(frames) if frames > options.base else None) or \
                "equal: the induction closes over %d cycles, and no difference shows in %d" % (depth, frames)

    print("prove: %s, %s, in %d s" % (os.path.basename(folder.rstrip("/")), verdict, time.time() - START))
    if not verdict.startswith(options.expect + ":"):
        sys.exit("prove: %s was expected" % options.expect)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copies a netlist with one output port of a module driven a cycle later, for the latency check's self-test."""

import argparse
import pathlib
import re
import sys

STAGE = """\
  DFFHQNx1_ASAP7_75t_R latency_stage_flop (.CLK({clock}), .D({early}), .QN(latency_stage_qn));
  INVx1_ASAP7_75t_R latency_stage_inv (.A(latency_stage_qn), .Y(latency_stage_q));
  AND2x2_ASAP7_75t_R latency_stage_gate (.A(latency_stage_q), .B({reset}), .Y({port}));
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True, help="scalar output port")
    parser.add_argument("--clock", required=True, help="clock input of the module")
    parser.add_argument("--reset", required=True, help="active-low reset input, which holds the port low")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    module = re.search(r"^module\s+" + re.escape(args.module) + r"\b.*?^endmodule", text, re.M | re.S)
    if not module:
        print(f"delay output: no module {args.module} in {args.netlist}")
        return 1
    body = module.group(0)
    header_end = body.index(";") + 1

    # every use of the port inside the module moves to the early net, but
    # for its declaration as an output
    early = f"{args.port}_early"
    name = re.compile(r"(?<![\w$\\])" + re.escape(args.port) + r"(?![\w$])")
    declaration = re.compile(r"^\s*output\s+" + re.escape(args.port) + r"\s*;\s*$")
    lines = body[header_end:].split("\n")
    uses = 0
    declared = False
    for index, line in enumerate(lines):
        if declaration.match(line):
            declared = True
            continue
        lines[index], count = name.subn(early, line)
        uses += count
    if not declared or uses == 0:
        print(f"delay output: {args.port} is not a scalar output used in {args.module}")
        return 1

    wires = f"\n  wire {early};\n  wire latency_stage_qn;\n  wire latency_stage_q;"
    stage = STAGE.format(clock=args.clock, early=early, reset=args.reset, port=args.port)
    changed = "\n".join(lines)
    changed = changed[:changed.rindex("endmodule")] + stage + "endmodule"
    body = body[:header_end] + wires + changed

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:module.start()] + body + text[module.end():])
    print(f"delay output: {args.module}.{args.port} a cycle later, connections moved to {early}: {uses}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copies a netlist with one scan flop broken, for the self-test of the shift check."""

import argparse
import pathlib
import re
import sys

# cut_si leaves the flop's scan input open, which the chain trace must refuse.
# tie_se holds its scan enable low, which keeps the chain whole in the netlist
# and only the shift simulation can find.
BREAKS = {
    "cut_si": ("SI", ""),
    "tie_se": ("SE", "1'b0"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="kind", required=True, choices=sorted(BREAKS))
    parser.add_argument("--order", required=True, type=pathlib.Path, help="chain order of the good netlist")
    parser.add_argument("--chain", required=True, help="scan output whose middle flop is broken")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    flops = [line.split(" ", 2)[2] for line in args.order.read_text().splitlines() if line.split(" ", 1)[0] == args.chain]
    if not flops:
        print(f"break netlist: no flop of {args.chain} in {args.order}")
        return 1
    flop = flops[len(flops) // 2]

    text = args.netlist.read_text()
    name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
    match = re.search(r"\s" + name + r"\s*\(", text)
    if not match:
        print(f"break netlist: no instance {flop} in {args.netlist}")
        return 1
    end = text.index(";", match.end())
    pin, value = BREAKS[args.kind]
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[match.end():end])
    if count != 1:
        print(f"break netlist: {flop} has {count} connections of {pin}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:match.end()] + statement + text[end:])
    print(f"break netlist: {args.kind} on {flop}, flop {len(flops) // 2 + 1} of {len(flops)} on {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Worst setup slack at SS and worst hold slack at FF of each interface of
the top, read from the sign-off run's timing tables (OUT/timing/func/CORNER/
sta.tsv), for the port budget table of the integration notes.

The tables list the worst path of each endpoint, so a port's own path is
counted only where it is the worst path of its endpoint. An interface whose
ports start or end no listed path is reported as such, and the script then
exits 1."""

import argparse
import fnmatch
import pathlib
import re
import sys

# interface, clock, direction, port patterns; the first interface whose
# patterns match a port takes it
INTERFACES = [
    ("issue operands", "clk", "input", ["iss_src_a*", "iss_src_b*"]),
    ("issue predicate", "clk", "input", ["iss_pred*"]),
    ("issue fields", "clk", "input", ["iss_*"]),
    ("credit", "clk", "output", ["crd_return*"]),
    ("writeback flags", "clk", "output", ["wb_flags*"]),
    ("writeback", "clk", "output", ["wb_*"]),
    ("core reset", "clk", "input", ["rst_n"]),
    ("fabric reset", "hclk", "input", ["ahb_hresetn"]),
    ("AHB inputs", "hclk", "input", ["ahb_*"]),
    ("AHB outputs", "hclk", "output", ["ahb_*"]),
    ("hclk chain input", "hclk", "input", ["scan_in[[]40[]]"]),
    ("hclk chain output", "hclk", "output", ["scan_out[[]40[]]"]),
    ("scan inputs", "clk", "input", ["scan_in*"]),
    ("scan outputs", "clk", "output", ["scan_out*"]),
]


def port_of(pin):
    """the port name of a path's start or end, or None for a pin"""
    return None if "/" in pin else pin


def interface_of(port, direction):
    for name, _, want, patterns in INTERFACES:
        if want == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return name
    return None


def read(table, kind):
    """(slack ps, endpoint, startpoint) of each row of the given kind"""
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_slacks: {table}:{number}: a slack row with {len(fields)} fields")
        check = fields[2]
        if (kind == "setup" and check not in ("setup", "output setup")) or \
           (kind == "hold" and check not in ("hold", "output hold")):
            continue
        rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_slacks: {table} has no {kind} rows")
    return rows


def worst(rows):
    found = {}
    for slack, end, start in rows:
        for pin, direction in ((start, "input"), (end, "output")):
            port = port_of(re.sub(r"/[^/]*$", "", pin) if pin.endswith("/D") else pin)
            if port is None:
                continue
            name = interface_of(port, direction)
            if name is None:
                continue
            if name not in found or slack < found[name][0]:
                found[name] = (slack, start, end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run's output folder")
    args = parser.parse_args()
    setup = worst(read(args.run / "timing/func/SS/sta.tsv", "setup"))
    hold = worst(read(args.run / "timing/func/FF/sta.tsv", "hold"))
    missing = 0
    print(f"{'interface':20s} {'clock':5s} {'setup at SS':>12s}  path{'':40s} {'hold at FF':>11s}  path")
    for name, clock, _, _ in INTERFACES:
        cells = []
        for found in (setup, hold):
            if name in found:
                slack, start, end = found[name]
                cells.append(f"{slack:+11.1f}  {start} to {end}")
            else:
                cells.append(f"{'none':>11s}  no listed path")
                missing += 1
        print(f"{name:20s} {clock:5s} {cells[0]:55s} {cells[1]}")
    if missing:
        print(f"port_slacks: {missing} figures have no listed path", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())

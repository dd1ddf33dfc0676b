#!/usr/bin/env python3
"""Print the [power] feed points of the top's bumps for sign-off's IR-drop check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--first-column", type=float, default=22.0, help="x of the first VDD column, over the macro column")
parser.add_argument("--points", type=int, default=3, help="points along each strap under a pad")
parser.add_argument("--west-vss-column", type=float, default=8.0,
                    help="x of a VSS column over the predicate slice, west of the VSS grid; 0 for none")
parser.add_argument("--edge-vss-rows", type=int, default=1, help="1 for VSS rows along the south and north edges")
parser.add_argument("--layer", default="M9")
parser.add_argument("--check", metavar="TOML", help="fail unless this sign-off configuration holds the table as printed")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width, height = die[2] - die[0], die[3] - die[1]

special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(
        rf"{args.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block
    ):
        if x0 != x1:
            sys.exit(f"{args.layer} strap of {net} at y {y0} is not vertical")
        straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"no {args.layer} straps of {net} in {args.def_file}")


def bump_points(net, x, y):
    half = args.pad / 2
    points = []
    for strap_x, low, high in straps[net]:
        if abs(strap_x - x) > half:
            continue
        for step in range(args.points):
            point_y = y - half + args.pad * (step + 0.5) / args.points
            if low <= point_y <= high:
                points.append((strap_x, point_y))
    if not points:
        sys.exit(f"{net} bump at {x:.1f} {y:.1f} covers no {args.layer} strap")
    return points


# VDD bumps on a grid of the bump pitch, the first column over the macro
# column, and VSS bumps on the same grid moved by half a pitch both ways.
# Each bump feeds the straps of its net that cross its pad at several points,
# since the current enters over the whole pad.
rows = int((height - args.pad) // args.pitch) + 1
first_row = (height - (rows - 1) * args.pitch) / 2
columns = int((width - args.first_column - args.pad / 2) // args.pitch) + 1
sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for column in range(columns):
    for row in range(rows):
        x = args.first_column + column * args.pitch
        y = first_row + row * args.pitch
        sources["VDD"].append(bump_points("VDD", x, y))
        bumps["VDD"] += 1
        x, y = x + args.pitch / 2, y + args.pitch / 2
        if x + args.pad / 2 <= width and y + args.pad / 2 <= height:
            sources["VSS"].append(bump_points("VSS", x, y))
            bumps["VSS"] += 1

# The VSS grid sits half a pitch inside the VDD grid, which leaves the
# predicate slice at the west edge and the south and north strips far from
# any VSS bump. One more VSS column stands over the predicate slice, at the
# VSS rows, and one more VSS row along the south and the north edge, at the
# VSS columns, with its pads just inside the die.
vss_columns = [args.first_column + column * args.pitch + args.pitch / 2 for column in range(columns)]
vss_columns = [x for x in vss_columns if x + args.pad / 2 <= width]
vss_rows = [first_row + row * args.pitch + args.pitch / 2 for row in range(rows)]
vss_rows = [y for y in vss_rows if y + args.pad / 2 <= height]
extra = []
if args.west_vss_column:
    extra += [(args.west_vss_column, y) for y in vss_rows]
if args.edge_vss_rows:
    for y in (args.pad / 2, height - args.pad / 2):
        extra += [(x, y) for x in ([args.west_vss_column] if args.west_vss_column else []) + vss_columns]
for x, y in extra:
    sources["VSS"].append(bump_points("VSS", x, y))
    bumps["VSS"] += 1

if not bumps["VDD"] or not bumps["VSS"]:
    sys.exit(f"the grid holds {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps")

lines = [
    f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps on a {args.pitch:g} um pitch with {args.pad:g} um pads,",
    f"# written by flow/top/bumps.py from the {args.layer} straps of the final DEF",
    "[power]",
]
for net in ("VDD", "VSS"):
    lines.append(f"sources.{net} = [")
    for bump in sources[net]:
        lines.append("  " + " ".join(f'["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in bump))
    lines.append("]")
table = "\n".join(lines) + "\n"

# the table is pasted into the configuration, so a check keeps the two alike
if args.check:
    if table not in open(args.check).read():
        sys.exit(f"FAIL  the [power] table in {args.check} differs from the bumps over the straps of {args.def_file}")
    print(f"PASS  the [power] table in {args.check} matches the bumps over the straps of {args.def_file}")
else:
    sys.stdout.write(table)

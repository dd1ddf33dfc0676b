#!/usr/bin/env python3
"""Count a netlist's standard cells by threshold flavour."""
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_LIMIT = 28.0

cell = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
text = open(sys.argv[1]).read()
kinds = Counter()
flops = 0
for match in cell.finditer(text):
    kinds[FLAVOURS[match.group(2)]] += 1
    if re.match(r"(DFF|SDF)", match.group(1)):
        flops += 1
total = sum(kinds.values())
if total == 0:
    sys.exit(f"{sys.argv[1]}: no standard cells found")
print(f"cells {total}")
print(f"flops {flops}")
for name in ("RVT", "LVT", "SLVT"):
    print(f"{name} {kinds[name]} {100.0 * kinds[name] / total:.1f}%")
share = 100.0 * kinds["SLVT"] / total
if share > SLVT_LIMIT:
    sys.exit(f"SLVT share {share:.1f}% is over the {SLVT_LIMIT:.0f}% limit")

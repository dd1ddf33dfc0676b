#!/usr/bin/env python3
"""Count the timing groups of two views of one block that differ, by type."""
import re
import sys
from collections import Counter

GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")
TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
VALUES = re.compile(r'values\s*\(([^)]*)\)')


def timing_groups(path):
    text = open(path).read()
    groups = []
    for match in GROUP.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                sys.exit(f"{path}: a timing group is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        kind = TYPE.search(body)
        numbers = [float(value) for table in VALUES.findall(body)
                   for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
        groups.append((kind.group(1) if kind else "combinational", numbers))
    if not groups:
        sys.exit(f"{path}: no timing group")
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: writer_diff.py VIEW OTHER_VIEW")
    first, second = (timing_groups(path) for path in sys.argv[1:])
    if [kind for kind, values in first] != [kind for kind, values in second]:
        sys.exit("the two views do not hold the same timing groups in the same order")
    total = Counter(kind for kind, values in first)
    changed = Counter()
    largest = Counter()
    for (kind, values), (other_kind, other_values) in zip(first, second):
        if values != other_values:
            changed[kind] += 1
            largest[kind] = max(largest[kind], max(abs(a - b) for a, b in zip(values, other_values)))
    for kind in sorted(total):
        print(f"{kind:22s} {changed[kind]:4d} of {total[kind]:4d} groups changed, largest change {largest[kind]:.2f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Judge the SLVT share of every level and the tile count, and count the placed cells."""
import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# fill, decap and taps are placed but do no logic
PHYSICAL = {"SPACER", "WELLTAP"}


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = [word for word in words[1:] if word != ";"]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return classes


def read_components(path):
    """(instance, master, placed) for each component of a DEF."""
    components = []
    inside = False
    text = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS"):
            inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        if inside:
            text.append(stripped)
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unparsed component '{statement.strip()[:80]}'")
        placed = "+ PLACED" in statement or "+ FIXED" in statement
        components.append((words[1], words[2], placed))
    return components


def count_level(path, classes):
    """Logic cells, SLVT cells, blocks by master, and faults of one DEF."""
    cells = 0
    slvt = 0
    blocks = {}
    faults = []
    unplaced = 0
    for instance, master, placed in read_components(path):
        kind = classes.get(master)
        if kind is None:
            faults.append(f"{path}: {instance} is a {master}, which no LEF describes")
            continue
        if kind[0] == "BLOCK":
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if kind[0] != "CORE" or (len(kind) > 1 and kind[1] in PHYSICAL):
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            faults.append(f"{path}: {instance} is a {master}, of no known threshold flavour")
            continue
        if not placed:
            unplaced += 1
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
    if unplaced:
        faults.append(f"{path}: {unplaced} cells are not placed")
    return cells, slvt, blocks, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="vfa_tile", help="master name of the tile in the top")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances the top must hold")
    parser.add_argument("--estimate", type=int, required=True, help="placed cells of all levels, as estimated")
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells at each level")
    args = parser.parse_args()

    failures = []
    try:
        classes = read_classes(args.lef)
        levels = {}
        for name, path in (("vfa_tile", args.tile_def), ("vfa_top", args.top_def)):
            levels[name] = count_level(path, classes)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SIZE FAIL")
        return 1

    for name, (cells, slvt, blocks, faults) in levels.items():
        failures += faults
        if cells == 0:
            failures.append(f"{name}: no logic cells")
            continue
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= args.slvt_limit else "fail"
        print(f"{name:9s} placed cells {cells:7d}  SLVT {slvt:6d}  share {share:5.1f}%  "
              f"limit {args.slvt_limit:.0f}%  {verdict}")
        if share > args.slvt_limit:
            failures.append(f"{name}: SLVT share {share:.1f}% over {args.slvt_limit:.0f}%")

    tiles = levels["vfa_top"][2].get(args.tile, 0)
    if tiles != args.tiles:
        failures.append(f"the top holds {tiles} instances of {args.tile}, not {args.tiles}")
    tile_cells = levels["vfa_tile"][0]
    top_cells = levels["vfa_top"][0]
    total = tiles * tile_cells + top_cells
    difference = total - args.estimate
    # the estimate is reported beside the count and not judged
    print(f"all levels {tiles} x {tile_cells} + {top_cells} = {total} placed cells, "
          f"estimate {args.estimate}, difference {difference:+d} ({100.0 * difference / args.estimate:+.1f}%), not judged")

    for failure in failures:
        print(f"FAIL {failure}")
    judged = f"SLVT share of each level, {args.tiles} tiles in the top"
    print(f"SIZE FAIL ({judged})" if failures else f"SIZE PASS ({judged})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

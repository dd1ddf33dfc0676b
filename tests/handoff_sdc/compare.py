#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# In one timer, the hand-off file and the project's constraints read as the
# flow reads them give the same slack in functional mode. In shift mode the
# file's reference register may be another one, which no clock gate feeds,
# and the input groups then move by its offset from the flow's choice.
# Output slack also depends on the clock path shared with the reference,
# which the layout session credits, so shift-mode outputs are judged in the
# plain timer only.
SAME_TIMER_PS = {"func": 0.5, "shift": 3.0}

# Across the two timers the input groups agree in functional mode within the
# timers' own delay calculation. An output's reference register is the
# capture clock, which the plain timer takes on the data path's side without
# crediting the shared clock path, so the outputs are reported there and not
# judged. In shift mode the plain timer stops the clock at every gate that
# scan_en holds open, and so times other registers than the layout session.
ACROSS_INPUTS_PS = 5.0

INPUT_GROUPS = {"issue_in", "ahb_in", "reset_scan_in", "operand_in", "fold_in"}


def read(path):
    if not path.is_file():
        sys.exit(f"FAIL no reading {path}")
    table = {}
    for line in path.read_text().splitlines():
        group, check, slack = line.split("\t")
        table[(group, check)] = None if slack == "none" else float(slack)
    if not table:
        sys.exit(f"FAIL empty reading {path}")
    return table


def difference(first, second):
    if first is None or second is None:
        return 0.0 if first is None and second is None else float("inf")
    return first - second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--candidate", default="new", choices=["new", "old"])
    parser.add_argument("--rst", type=Path)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    failures = []
    rows = []
    for case in args.cases:
        readings = {name: read(args.folder / f"{case}.{name}.tsv") for name in ("old", "new", "tree", "flow", "layout")}
        candidate = readings[args.candidate]
        for key, flow in readings["flow"].items():
            group, check = key
            if key not in candidate or key not in readings["tree"] or key not in readings["layout"]:
                failures.append(f"FAIL {case} {group} {check}: missing from a reading")
                continue
            same = difference(candidate[key], readings["tree"][key])
            layout = difference(readings["layout"][key], flow)
            across = difference(candidate[key], flow)
            mode = case.split(".")[1]
            tolerance = SAME_TIMER_PS[mode]
            if abs(same) > tolerance:
                failures.append(f"FAIL {case} {group} {check}: {args.candidate} file {candidate[key]} ps, "
                                f"project constraints as the flow reads them {readings['tree'][key]} ps, in the plain timer")
            if (mode == "func" or group in INPUT_GROUPS) and abs(layout) > tolerance:
                failures.append(f"FAIL {case} {group} {check}: new file {readings['layout'][key]} ps, "
                                f"flow {flow} ps, in the layout session")
            if mode == "func" and group in INPUT_GROUPS and abs(across) > ACROSS_INPUTS_PS:
                failures.append(f"FAIL {case} {group} {check}: {args.candidate} file {candidate[key]} ps "
                                f"in the plain timer, flow {flow} ps in the layout session")
            rows.append((case, group, check, readings["old"][key], candidate[key], readings["tree"][key],
                         readings["layout"][key], flow))

    def text(value):
        return "none" if value is None else f"{value:.2f}"

    header = ("case", "group", "check", "old, plain", f"{args.candidate}, plain", "project, plain", "new, layout", "flow")
    lines = ["\t".join(header)] + ["\t".join(row[:3] + tuple(text(value) for value in row[3:])) for row in rows]
    print("\n".join(lines))

    if args.rst:
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[
            row[:3] + tuple(text(value) for value in row[3:]) for row in rows])]
        rule = " ".join("=" * width for width in widths)
        body = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
        for row in rows:
            cells = row[:3] + tuple(text(value) for value in row[3:])
            body.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
        body.append(rule)
        args.rst.write_text("\n".join(body) + "\n")

    for failure in failures[:40]:
        print(failure)
    if failures:
        print(f"HANDOFF SDC FAIL: {len(failures)} differences beyond the tolerances")
        return 1
    print(f"HANDOFF SDC PASS: {len(args.cases)} cases, {len(rows)} group checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judge views against flat timing for every tile pin group and top port group."""
import argparse
import sys

LIMIT_PS = 2.0
CHECKS = {"ss": "setup", "ff": "hold"}
# tile pin groups are timed by views on the top's netlist with the tile's
# views, top port groups on the top's own view in a one-cell wrapper
VIEWS_SESSION = {"tile": "views", "top": "block"}


class Unread(Exception):
    pass


def read_session(path, side, corner):
    """Groups of one session by (level, name), and its run time."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["session", side, corner]:
        raise Unread(f"{path}: not a {side} session at {corner}")
    groups = {}
    crossings = {}
    seconds = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "fail":
            raise Unread(f"{path}: the session failed: {fields[1]}")
        if kind == "end" and len(fields) == 2:
            seconds = int(fields[1])
        elif kind == "group" and len(fields) == 10:
            level, name, direction, pins, idle, ends, slack = fields[1:8]
            groups[(level, name)] = {
                "direction": direction,
                "pins": int(pins),
                "idle": int(idle),
                "ends": int(ends),
                "slack": None if slack == "-" else float(slack),
                "start": fields[8],
                "end": fields[9],
            }
        elif kind == "crossing" and len(fields) == 4:
            crossings[(fields[1], fields[2])] = int(fields[3])
        elif kind not in ("input", "reference", "unannotated_drivers", "ports", "dropped_sdc_lines"):
            raise Unread(f"{path}:{number}: unparsed line '{line[:80]}'")
    if seconds is None:
        raise Unread(f"{path}: the session did not finish")
    for key, count in crossings.items():
        if key not in groups:
            raise Unread(f"{path}: crossing paths counted for {key[0]} {key[1]}, which has no group line")
        groups[key]["crossings"] = count
    if not groups:
        raise Unread(f"{path}: no groups")
    return groups, seconds


def judge(corner, views, flat):
    """Pessimism (flat - views) and the reason for a failure, if any."""
    if views is None or flat is None:
        side = "views" if views is None else "flat timing"
        return None, f"the group is missing by {side}"
    if flat["ends"] == 0 and views["ends"] == 0 and flat["idle"] == flat["pins"]:
        return None, None
    for label, group in (("views", views), ("flat timing", flat)):
        if group["ends"] == 0:
            return None, f"no timed endpoint by {label}"
    pessimism = flat["slack"] - views["slack"]
    if pessimism < -LIMIT_PS:
        return pessimism, (f"views {-pessimism:.2f} ps better than flat at {CHECKS[corner]} "
                           f"(views {views['slack']:.2f}, flat {flat['slack']:.2f} ps, limit {LIMIT_PS:.0f} ps)")
    return pessimism, None


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="label of the grade, such as 950 MHz")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "VIEWS", "FLAT", "BLOCK"),
                        help="a corner (ss or ff) and its three session files")
    parser.add_argument("--rst", help="also write the table as reStructuredText here")
    args = parser.parse_args()

    failures = []
    notes = []
    rows = {}
    corners = []
    seconds = 0
    for corner, views_path, flat_path, block_path in args.corner:
        if corner not in CHECKS:
            failures.append((False, "", corner, f"corner {corner} is neither ss nor ff"))
            continue
        corners.append(corner)
        sessions = {}
        try:
            for side, path in (("views", views_path), ("flat", flat_path), ("block", block_path)):
                sessions[side], time = read_session(path, side, corner)
                seconds += time
        except Unread as error:
            failures.append((False, "", corner, f"{corner}: {error}"))
            continue
        keys = set(sessions["flat"])
        for level, side in VIEWS_SESSION.items():
            keys |= {key for key in sessions[side] if key[0] == level}
        for key in keys:
            level, name = key
            views = sessions[VIEWS_SESSION[level]].get(key)
            flat = sessions["flat"].get(key)
            pessimism, reason = judge(corner, views, flat)
            direction = (flat or views)["direction"]
            row = rows.setdefault(key, {"direction": direction})
            row[corner] = (views, flat, pessimism, reason)
            for side, group in (("views", views), ("flat timing", flat)):
                if group and group.get("crossings"):
                    notes.append(f"{args.grade} {level} {name} at {corner}: {group['crossings']} endpoint(s) "
                                 f"by {side} held by the crossing bound, left out")
            if reason:
                failures.append((level != "tile", name, corner,
                                 f"{args.grade} {level} {name} ({direction}) at {corner}: {reason}"))

    header = ["level", "group", "dir"]
    for corner in corners:
        check = CHECKS[corner]
        header += [f"{corner} {check} views", "flat", "pessimism"]
    header.append("verdict")
    table = [header]
    for (level, name), row in sorted(rows.items(), key=lambda item: (item[0][0] != "tile", item[0])):
        line = [level, name, row["direction"]]
        verdict = "pass"
        untimed = True
        for corner in corners:
            views, flat, pessimism, reason = row.get(corner, (None, None, None, "not read"))
            line += [cell(views and views["slack"]), cell(flat and flat["slack"]), cell(pessimism)]
            if reason:
                verdict = "FAIL"
            if pessimism is not None or reason:
                untimed = False
        line.append("not timed" if untimed and verdict == "pass" else verdict)
        table.append(line)

    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    print(f"views against flat timing, {args.grade}; slack in ps, pessimism = flat - views, "
          f"at least -{LIMIT_PS:.0f} ps")
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    if args.rst:
        with open(args.rst, "w") as out:
            border = " ".join("=" * width for width in widths)
            out.write(border + "\n")
            for index, line in enumerate(table):
                out.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
                if index == 0:
                    out.write(border + "\n")
            out.write(border + "\n")

    for note in sorted(notes):
        print(f"note {note}")
    for *_, failure in sorted(failures):
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"VIEWS {verdict} {args.grade}: {len(failures)} failures, {len(rows)} groups, "
          f"timer sessions {seconds} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

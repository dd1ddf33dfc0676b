#!/usr/bin/env python3
"""Add the derate's share of each input's paths to a timing view's checks."""
import math
import os
import re
import sys

SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
CHECK_WORDS = re.compile(r"setup|hold|recovery|removal|nochange|non_seq|skew")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
HEADER = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*$", re.S)
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
COLUMNS = ["pin", "clock", "setup_ps", "hold_ps", "setup_endpoint", "hold_endpoint"]


class Group:
    def __init__(self, name, argument, start, parent):
        self.name = name
        self.argument = argument.strip().strip('"')
        self.start = start
        self.end = None
        self.parent = parent
        self.groups = []
        self.statements = []

    def simple(self, key):
        for start, end, text in self.statements:
            match = SIMPLE.match(text)
            if match and match.group(1) == key:
                return match.group(2).strip('"')
        return None

    def complex(self, key):
        found = []
        for start, end, text in self.statements:
            match = COMPLEX.match(text)
            if match and match.group(1) == key:
                found.append((start, end))
        return found


def fail(messages):
    for message in messages[:40]:
        print(f"ocv_lib: {message}", file=sys.stderr)
    if len(messages) > 40:
        print(f"ocv_lib: and {len(messages) - 40} more", file=sys.stderr)
    sys.exit(1)


def parse_liberty(path, text):
    root = Group("file", "", 0, None)
    current = root
    statement_start = 0
    for token in TOKEN.finditer(text):
        mark = token.group(0)
        if mark.startswith("/*") or mark.startswith('"'):
            continue
        if mark == "{":
            header = text[statement_start:token.start()]
            header = re.sub(r"/\*.*?\*/", "", header, flags=re.S)
            match = HEADER.match(header)
            if not match:
                fail([f"{path}: cannot read the group header '{header.strip()[:60]}'"])
            group = Group(match.group(1), match.group(2), statement_start, current)
            current.groups.append(group)
            current = group
        elif mark == "}":
            if current is root:
                fail([f"{path}: '}}' without a group at offset {token.start()}"])
            current.end = token.end()
            current = current.parent
        else:
            body = text[statement_start:token.start()]
            body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
            if body.strip():
                current.statements.append((statement_start, token.end(), body))
        statement_start = token.end()
    if current is not root:
        fail([f"{path}: group {current.name}({current.argument}) is not closed"])
    if text[statement_start:].strip():
        fail([f"{path}: text after the last group"])
    libraries = [group for group in root.groups if group.name == "library"]
    if len(libraries) != 1 or len(root.groups) != 1:
        fail([f"{path}: expected one library group, found {len(root.groups)} groups"])
    return libraries[0]


def walk(group):
    yield group
    for child in group.groups:
        yield from walk(child)


def time_unit_ps(path, library):
    unit = library.simple("time_unit")
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)\s*", unit or "")
    if not match:
        fail([f"{path}: time_unit is '{unit}', which is not read"])
    return float(match.group(1)) * UNITS_PS[match.group(2)]


def read_shares(path):
    shares = {}
    errors = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        fail([f"{path}: the first line is not the header '{' '.join(COLUMNS)}'"])
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(COLUMNS):
            errors.append(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        pin, clock, setup, hold = fields[:4]
        try:
            setup = float(setup)
            hold = float(hold)
        except ValueError:
            errors.append(f"{path}:{number}: shares '{fields[2]}' and '{fields[3]}' are not numbers")
            continue
        if not (math.isfinite(setup) and math.isfinite(hold)) or setup < 0 or hold < 0:
            errors.append(f"{path}:{number}: share below zero or not finite")
            continue
        if (pin, clock) in shares:
            errors.append(f"{path}:{number}: {pin} {clock} is listed twice")
            continue
        shares[(pin, clock)] = (setup, hold)
    if errors:
        fail(errors)
    if not shares:
        fail([f"{path}: no shares listed"])
    return shares


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def shifted_values(text, start, end, shift, where, errors):
    edits = []
    statement = text[start:end]
    opening = re.search(r"\bvalues\s*\(", statement)
    strings = list(STRING.finditer(statement, opening.end())) if opening else []
    if not strings:
        errors.append(f"{where}: values without numbers")
    for string in strings:
        try:
            row = [float(field) for field in string.group(1).split(",")]
        except ValueError:
            errors.append(f"{where}: cannot read values '{string.group(1)[:60]}'")
            continue
        new = ",".join(number(value + shift) for value in row)
        edits.append((start + string.start(1), start + string.end(1), new))
    return edits


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ocv_lib.py PLAIN_LIB SHARE_TABLE OUT_LIB")
    lib_path, table_path, out_path = sys.argv[1:]
    with open(lib_path) as source:
        text = source.read()
    library = parse_liberty(lib_path, text)
    unit = time_unit_ps(lib_path, library)
    shares = read_shares(table_path)

    # checks by pin and related clock
    errors = []
    arcs = {}
    for group in walk(library):
        if group.name != "timing":
            continue
        kind = group.simple("timing_type") or "combinational"
        if kind not in SETUP_TYPES + HOLD_TYPES:
            if CHECK_WORDS.search(kind):
                errors.append(f"{group.parent.argument}: check {kind} is not handled")
            continue
        if group.parent.name != "pin":
            errors.append(f"{group.parent.name}({group.parent.argument}): check {kind} outside a pin group")
            continue
        pin = group.parent.argument
        clock = group.simple("related_pin")
        if not clock or len(clock.split()) != 1:
            errors.append(f"{pin}: check {kind} has related_pin '{clock}'")
            continue
        arcs.setdefault((pin, clock), []).append((kind, group))

    for pin, clock in sorted(arcs):
        if (pin, clock) not in shares:
            errors.append(f"{pin}: its checks against {clock} have no share in {table_path}")
    for pin, clock in sorted(shares):
        kinds = [kind for kind, group in arcs.get((pin, clock), [])]
        if not any(kind in SETUP_TYPES for kind in kinds):
            errors.append(f"{pin} {clock}: share listed, but the view has no setup or recovery check")
        if not any(kind in HOLD_TYPES for kind in kinds):
            errors.append(f"{pin} {clock}: share listed, but the view has no hold or removal check")
    if errors:
        fail(errors)

    # shifted constraint tables
    edits = []
    tables_shifted = 0
    for (pin, clock), checks in sorted(arcs.items()):
        setup, hold = shares[(pin, clock)]
        for kind, group in checks:
            shift = (setup if kind in SETUP_TYPES else hold) / unit
            tables = [child for child in group.groups if child.name in ("rise_constraint", "fall_constraint")]
            if not tables:
                errors.append(f"{pin}: check {kind} against {clock} has no constraint table")
            for table in tables:
                where = f"{pin} {kind} {table.name}"
                values = table.complex("values")
                if len(values) != 1:
                    errors.append(f"{where}: {len(values)} values attributes")
                    continue
                edits += shifted_values(text, *values[0], shift, where, errors)
                tables_shifted += 1
    if errors:
        fail(errors)

    name = library.argument
    if "_" not in name or "_ocv" in name:
        fail([f"{lib_path}: library name {name} has no corner suffix, or has _ocv already"])
    base, corner = name.rsplit("_", 1)
    header = re.compile(r"library\s*\(\s*\"?(" + re.escape(name) + r")\b").search(text, library.start)
    edits.append((header.start(1), header.end(1), f"{base}_ocv_{corner}"))

    pieces = []
    position = len(text)
    for start, end, new in sorted(edits, reverse=True):
        pieces.append(text[end:position])
        pieces.append(new)
        position = start
    pieces.append(text[:position])
    partial = out_path + ".partial"
    with open(partial, "w") as out:
        out.write("".join(reversed(pieces)))
    os.replace(partial, out_path)

    setups = [share[0] for share in shares.values()]
    holds = [share[1] for share in shares.values()]
    print(f"{out_path}: library {base}_ocv_{corner}, {len(shares)} pin and clock pairs, "
          f"{sum(len(checks) for checks in arcs.values())} checks, {tables_shifted} tables shifted; "
          f"setup share up to {max(setups):.2f} ps, hold share up to {max(holds):.2f} ps")


if __name__ == "__main__":
    main()

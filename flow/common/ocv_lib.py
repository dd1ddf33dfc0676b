#!/usr/bin/env python3
"""Give a timing view the setup and hold checks written with the derates."""
import math
import os
import re
import sys

SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
CHECKS = {"setup": SETUP_TYPES, "hold": HOLD_TYPES}
CHECK_WORDS = re.compile(r"setup|hold|recovery|removal|nochange|non_seq|skew")
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
HEADER = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*$", re.S)
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
COLUMNS = ["pin", "clock", "check", "edge", "plain_ps", "derated_ps", "endpoint"]
# the writer's tables read up to 0.15 ps above the session's timing on a few
# long setup paths, and within 0.01 ps elsewhere
TOLERANCE_PS = 0.25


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


class View:
    """A view's text, its library group and its check tables by pin,
    related clock, check type and edge."""

    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.library = parse_liberty(path, self.text)
        self.unit = time_unit_ps(path, self.library)
        cells = [group for group in self.library.groups if group.name == "cell"]
        if len(cells) != 1:
            fail([f"{path}: expected one cell, found {len(cells)}"])
        self.cell = cells[0].argument
        self.templates = {group.argument: group for group in self.library.groups
                          if group.name == "lu_table_template"}
        self.errors = []
        self.tables = {}
        for group in walk(self.library):
            if group.name != "timing":
                continue
            kind = group.simple("timing_type") or "combinational"
            if kind not in SETUP_TYPES + HOLD_TYPES:
                if CHECK_WORDS.search(kind):
                    self.errors.append(f"{path}: {group.parent.argument}: check {kind} is not handled")
                continue
            if group.parent.name != "pin":
                self.errors.append(f"{path}: {group.parent.name}({group.parent.argument}): check {kind} outside a pin group")
                continue
            pin = group.parent.argument
            clock = group.simple("related_pin")
            if not clock or len(clock.split()) != 1:
                self.errors.append(f"{path}: {pin}: check {kind} has related_pin '{clock}'")
                continue
            if group.simple("when") or group.simple("sdf_cond"):
                self.errors.append(f"{path}: {pin}: conditional check {kind} is not handled")
                continue
            tables = [child for child in group.groups if child.name in ("rise_constraint", "fall_constraint")]
            if not tables:
                self.errors.append(f"{path}: {pin}: check {kind} against {clock} has no constraint table")
            for table in tables:
                key = (pin, clock, kind, table.name.split("_")[0])
                if key in self.tables:
                    self.errors.append(f"{path}: {pin}: two {kind} {table.name} tables against {clock}")
                    continue
                self.tables[key] = self.read_table(table, " ".join(key))

    def complex_text(self, group, key):
        found = group.complex(key)
        if len(found) != 1:
            return None
        start, end = found[0]
        opening = re.search(rf"\b{key}\s*\(", self.text[start:end])
        return self.text[start + opening.end():end] if opening else None

    def numbers(self, text, where):
        strings = STRING.findall(text or "")
        if not strings:
            self.errors.append(f"{self.path}: {where}: no numbers")
            return None
        try:
            return [[float(field) * self.unit for field in string.split(",")] for string in strings]
        except ValueError:
            self.errors.append(f"{self.path}: {where}: cannot read '{strings[0][:60]}'")
            return None

    def read_table(self, table, where):
        template = self.templates.get(table.argument)
        indices = []
        for key in ("index_1", "index_2"):
            text = self.complex_text(table, key)
            if text is None and template is not None:
                text = self.complex_text(template, key)
            row = self.numbers(text, f"{where} {key}") if text is not None else None
            indices.append(row[0] if row and len(row) == 1 else None)
        found = table.complex("values")
        if len(found) != 1:
            self.errors.append(f"{self.path}: {where}: {len(found)} values attributes")
            return None
        start, end = found[0]
        values = self.numbers(self.text[start:end], f"{where} values")
        if values is None or indices[0] is None or indices[1] is None:
            self.errors.append(f"{self.path}: {where}: table not read")
            return None
        if len(values) != len(indices[0]) or any(len(row) != len(indices[1]) for row in values):
            self.errors.append(f"{self.path}: {where}: {len(values)} rows against {len(indices[0])} and {len(indices[1])} indices")
            return None
        return {"indices": indices, "values": values, "span": (start, end)}


def read_checks(path):
    """The derated view's path, and the session's figures by pin, clock, check and edge."""
    figures = {}
    errors = []
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 2 or len(lines[0].split()) != 2 or lines[0].split()[0] != "derated_view":
        fail([f"{path}: the first line does not name the derated view"])
    if lines[1].split() != COLUMNS:
        fail([f"{path}: the second line is not the header '{' '.join(COLUMNS)}'"])
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(COLUMNS):
            errors.append(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        pin, clock, check, edge, plain, derated = fields[:6]
        if check not in CHECKS or edge not in ("rise", "fall"):
            errors.append(f"{path}:{number}: check '{check}' or edge '{edge}' is not known")
            continue
        try:
            plain = float(plain)
            derated = float(derated)
        except ValueError:
            errors.append(f"{path}:{number}: figures '{fields[4]}' and '{fields[5]}' are not numbers")
            continue
        if not (math.isfinite(plain) and math.isfinite(derated)) or derated < plain:
            errors.append(f"{path}:{number}: derated figure below the plain one, or not finite")
            continue
        if (pin, clock, check, edge) in figures:
            errors.append(f"{path}:{number}: {pin} {clock} {check} {edge} is listed twice")
            continue
        figures[(pin, clock, check, edge)] = (plain, derated)
    if errors:
        fail(errors)
    if not figures:
        fail([f"{path}: no figures listed"])
    return lines[0].split()[1], figures


def at_zero(table):
    """The table's value at zero transition on both pins."""
    first, second = table["indices"]
    if first[0] != 0 or second[0] != 0:
        return None
    return table["values"][0][0]


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ocv_lib.py PLAIN_LIB CHECK_TABLE OUT_LIB")
    lib_path, table_path, out_path = sys.argv[1:]
    plain = View(lib_path)
    derated_path, figures = read_checks(table_path)
    derated = View(derated_path)
    errors = plain.errors + derated.errors
    if errors:
        fail(errors)
    if derated.cell != plain.cell:
        errors.append(f"{derated_path}: cell {derated.cell}, but the plain view's is {plain.cell}")

    # both views hold the same checks, and the session's figures name them all
    if set(derated.tables) != set(plain.tables):
        for key in sorted(set(plain.tables) ^ set(derated.tables)):
            side = lib_path if key in plain.tables else derated_path
            errors.append(f"{' '.join(key)}: only in {side}")
    pairs = {(pin, clock) for pin, clock, kind, edge in plain.tables}
    for pin, clock in sorted(pairs):
        if not any(key[:2] == (pin, clock) for key in figures):
            errors.append(f"{pin}: its checks against {clock} have no figures in {table_path}")
    for (pin, clock, check, edge) in sorted(figures):
        if not any((pin, clock, kind, edge) in plain.tables for kind in CHECKS[check]):
            errors.append(f"{pin} {clock}: {check} figures listed, but the view has no {check} check on the {edge} edge")
    if errors:
        fail(errors)

    # Each view's tables at zero transition must read what the session timed
    # without and with the derates, so the written checks carry them.
    for (pin, clock, check, edge), (plain_ps, derated_ps) in sorted(figures.items()):
        for view, expected in ((plain, plain_ps), (derated, derated_ps)):
            tables = [view.tables[(pin, clock, kind, edge)] for kind in CHECKS[check]
                      if (pin, clock, kind, edge) in view.tables]
            values = [at_zero(table) for table in tables]
            if None in values:
                errors.append(f"{view.path}: {pin} {check} {edge}: a table does not start at zero transition")
            elif abs(max(values) - expected) > TOLERANCE_PS:
                errors.append(f"{view.path}: {pin} {check} {edge} against {clock}: {max(values):.2f} ps at zero "
                              f"transition, but the session timed {expected:.2f} ps")
    if errors:
        fail(errors)

    # derated tables in place of the plain ones
    edits = []
    shares = {check: [] for check in CHECKS}
    for key, table in sorted(plain.tables.items()):
        pin, clock, kind, edge = key
        other = derated.tables[key]
        where = " ".join(key)
        for axis in range(2):
            if len(table["indices"][axis]) != len(other["indices"][axis]) or any(
                    abs(a - b) > 1e-3 for a, b in zip(table["indices"][axis], other["indices"][axis])):
                errors.append(f"{where}: index_{axis + 1} differs between the views")
        if errors:
            continue
        check = "setup" if kind in SETUP_TYPES else "hold"
        for row, other_row in zip(table["values"], other["values"]):
            for value, other_value in zip(row, other_row):
                shares[check].append(other_value - value)
                if other_value < value - TOLERANCE_PS:
                    errors.append(f"{where}: {other_value:.2f} ps with derates, below {value:.2f} ps without")
        rows = ",\\\n ".join('"' + ",".join(number(value / plain.unit) for value in row) + '"'
                             for row in other["values"])
        start, end = table["span"]
        opening = re.search(r"\bvalues\s*\(", plain.text[start:end])
        closing = plain.text.rindex(")", start, end)
        edits.append((start + opening.end(), closing, rows))
    if errors:
        fail(errors)

    name = plain.library.argument
    if "_" not in name or "_ocv" in name:
        fail([f"{lib_path}: library name {name} has no corner suffix, or has _ocv already"])
    base, corner = name.rsplit("_", 1)
    header = re.compile(r"library\s*\(\s*\"?(" + re.escape(name) + r")\b").search(plain.text, plain.library.start)
    edits.append((header.start(1), header.end(1), f"{base}_ocv_{corner}"))

    text = plain.text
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

    print(f"{out_path}: library {base}_ocv_{corner}, {len(pairs)} pin and clock pairs, "
          f"{len(plain.tables)} check tables taken from {derated_path}; derate share "
          f"{min(shares['setup']):.2f} to {max(shares['setup']):.2f} ps on setup, "
          f"{min(shares['hold']):.2f} to {max(shares['hold']):.2f} ps on hold")


if __name__ == "__main__":
    main()

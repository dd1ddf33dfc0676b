#!/usr/bin/env python3
"""Traces the scan chains of a placed netlist and writes the shift bench's table."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = ("wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(text)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def bit_index(bit):
    return int(bit.rsplit("[", 1)[1].rstrip("]")) if bit.endswith("]") else 0


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" * 4 if d in "xX" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = format(int(digits, 8), "b")
    else:
        bits = format(int(digits), "b")
    count = int(width) if width else len(bits)
    bits = bits[-count:].rjust(count, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.directions.items() if kind == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.words[index] if index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise ChainError(f"netlist: expected {expected!r}, found {word!r}")
        self.at += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise ChainError(f"netlist: range bound {word!r} is not a number")
        return int(word)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        if not self.peek(1) == ":" or not self.peek().isdigit():
            self.skip_to("]")
            return "unsized"
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        while self.peek() in TYPE_WORDS:
            self.take()
        width = self.range()
        while True:
            name = name_of(self.take())
            if direction:
                module.directions[name] = direction
            module.ranges[name] = None if width == "unsized" else width
            if self.peek() == ",":
                if self.peek(1) in DIRECTIONS:
                    return
                self.take(",")
                continue
            return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        name = name_of(word)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [bit_name(name, high)]
        return module.bits(name)

    def module(self, lenient):
        module = Module(name_of(self.take()))
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module, self.take())
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if lenient:
                if word in DIRECTIONS:
                    self.declaration(module, word)
                continue
            if word in DIRECTIONS:
                self.declaration(module, word)
                self.take(";")
            elif word in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.at -= 1
                self.declaration(module, None)
                self.take(";")
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                if len(target) != len(source):
                    raise ChainError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
                self.take(";")
            elif re.match(r"[A-Za-z_\\]", word) and (self.peek() == "#" or re.match(r"[A-Za-z_\\]", self.peek() or "")):
                self.instance(module, word)
            else:
                self.skip_to(";")

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((name_of(master), name, pins))
        module.by_name[name] = (name_of(master), pins)

    def modules(self, lenient):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module(lenient)
                found[module.name] = module
            elif word == "primitive":
                self.skip_to("endprimitive")
        return found


def read_modules(paths, lenient=False):
    """Modules of the files; a lenient reading takes only the ports of models."""
    modules = {}
    for path in paths:
        modules.update(Parser(tokens(pathlib.Path(path).read_text(errors="replace"))).modules(lenient))
    return modules


class Design:
    """One level of the netlist, with its own modules traced through."""

    def __init__(self, netlist_modules, library):
        self.modules = netlist_modules
        self.library = library
        self.drivers = {name: self.find_drivers(module) for name, module in netlist_modules.items()}

    def direction(self, master, pin):
        for source in (self.modules, self.library):
            if master in source:
                return source[master].directions.get(pin)
        raise ChainError(f"no model gives the pins of {master}")

    def formal_bits(self, master, pin, count):
        module = self.modules.get(master) or self.library.get(master)
        bits = module.bits(pin) if pin in module.ranges else [pin]
        if len(bits) != count:
            raise ChainError(f"{master}.{pin} has {len(bits)} bits, its connection {count}")
        return bits

    def find_drivers(self, module):
        drivers = {}

        def drive(bit, driver):
            if bit.startswith("'"):
                return
            if bit in drivers:
                raise ChainError(f"{module.name}: {bit} has two drivers, {drivers[bit]} and {driver}")
            drivers[bit] = driver

        for bit in module.port_bits("input"):
            drive(bit, ("port", bit))
        for target, source in module.assigns:
            drive(target, ("assign", source))
        for master, name, pins in module.instances:
            for pin, actual in pins.items():
                if not actual or self.direction(master, pin) != "output":
                    continue
                formal = self.formal_bits(master, pin, len(actual))
                for actual_bit, formal_bit in zip(actual, formal):
                    drive(actual_bit, ("pin", name, master, formal_bit))
        return drivers

    def connection(self, module, instance, formal_bit):
        if instance not in module.by_name:
            raise ChainError(f"{module.name}: no instance {instance}")
        master, pins = module.by_name[instance]
        pin = formal_bit.split("[")[0]
        actual = pins.get(pin)
        if not actual:
            raise ChainError(f"{module.name}: {instance}.{pin} is not connected")
        formal = self.formal_bits(master, pin, len(actual))
        return actual[formal.index(formal_bit)]

    def trace(self, stack, bit, clock=False):
        """Walks back from a bit to an input port of the top, through the
        netlist's own modules. The stack holds (module, instance) from the top
        down. Returns the scan flops met, nearest the port last, as (path,
        stack, instance), the inversions and the port bit. A clock trace
        passes clock gates and stops at any flop."""
        stack = list(stack)
        flops = []
        inversions = 0
        while True:
            module_name = stack[-1][0]
            module = self.modules[module_name]
            prefix = "".join(f"{instance}/" for _, instance in stack[1:])
            if bit.startswith("'"):
                raise ChainError(f"{prefix}{bit} is reached from a tie to {bit[1:]}")
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                raise ChainError(f"{prefix}{bit} has no driver")
            if driver[0] == "port":
                if len(stack) == 1:
                    return flops, inversions, bit
                _, instance = stack.pop()
                bit = self.connection(self.modules[stack[-1][0]], instance, bit)
                continue
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, master, formal_bit = driver
            if master in self.modules:
                stack.append((master, instance))
                bit = formal_bit
            elif BUFFER.match(master):
                bit = self.connection(module, instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                bit = self.connection(module, instance, "A")
            elif SCAN_FLOP.match(master) and formal_bit == "QN" and not clock:
                flops.append((f"{prefix}{instance}", list(stack), instance))
                inversions += 1
                bit = self.connection(module, instance, "SI")
            elif CLOCK_GATE.match(master) and formal_bit == "GCLK" and clock:
                bit = self.connection(module, instance, "CLK")
            else:
                raise ChainError(f"{prefix}{bit} is driven by {master} {prefix}{instance}.{formal_bit}")

    def clock_of(self, stack, instance):
        bit = self.connection(self.modules[stack[-1][0]], instance, "CLK")
        return self.trace(stack, bit, clock=True)[2]

    def sequential(self, module_name, prefix):
        """Every flop and latch below a module, as (path, master)."""
        found = []
        for master, name, _ in self.modules[module_name].instances:
            if master in self.modules:
                found += self.sequential(master, f"{prefix}{name}/")
            elif SCAN_FLOP.match(master) or OTHER_SEQUENTIAL.match(master):
                found.append((f"{prefix}{name}", master))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's and its blocks'")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--clock", action="append", default=[], help="clock input of the top")
    parser.add_argument("--hold", action="append", default=[], help="NAME=0 or NAME=1, an input held in shift mode")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        netlist = read_modules(args.netlist)
        library = read_modules(args.library, lenient=True)
        if args.top not in netlist:
            raise ChainError(f"no module {args.top} in {', '.join(args.netlist)}")
        design = Design(netlist, library)
        top = netlist[args.top]
        scan_in = top.bits("scan_in")
        scan_out = top.bits("scan_out")
        if top.directions.get("scan_in") != "input" or top.directions.get("scan_out") != "output":
            raise ChainError(f"{args.top} has no scan_in input and scan_out output")
        if sorted(map(bit_index, scan_in)) != sorted(map(bit_index, scan_out)):
            raise ChainError(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    # chains, from each scan output back to its scan input
    problems = []
    chains = []
    for output_bit in sorted(scan_out, key=bit_index):
        input_bit = bit_name("scan_in", bit_index(output_bit))
        try:
            found, inversions, start = design.trace([(args.top, None)], output_bit)
            if start != input_bit:
                raise ChainError(f"{output_bit} leads back to {start}, not {input_bit}")
            if not found:
                raise ChainError(f"{output_bit} leads back to {start} through no flop")
            clocks = sorted({design.clock_of(stack, instance) for _, stack, instance in found})
            if len(clocks) != 1:
                raise ChainError(f"{output_bit} takes flops clocked from {', '.join(clocks)}")
            flops = [path for path, _, _ in reversed(found)]
            chains.append((input_bit, output_bit, flops, inversions % 2, clocks[0]))
        except ChainError as error:
            problems.append(str(error))
            chains.append((input_bit, output_bit, [], 0, None))

    # every flop on a chain, once
    on_chains = {}
    for _, output_bit, flops, _, _ in chains:
        for path in flops:
            if path in on_chains:
                problems.append(f"{path} lies on {on_chains[path]} and {output_bit}")
            on_chains[path] = output_bit
    sequential = design.sequential(args.top, "")
    off_chains = [f"{path} ({master})" for path, master in sequential if path not in on_chains]
    if off_chains:
        problems.append(f"{len(off_chains)} sequential cells on no chain: {', '.join(off_chains[:8])}")
    for _, output_bit, flops, _, _ in chains:
        if len(flops) > args.max_length:
            problems.append(f"{output_bit} holds {len(flops)} flops, more than {args.max_length}")

    args.out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'chain':<14} {'length':>6} {'inverts':>7}  clock  first and last flop"]
    for _, output_bit, flops, inverts, clock in chains:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "(broken)"
        lines.append(f"{output_bit:<14} {len(flops):>6} {inverts:>7}  {clock or '-':<6} {ends}")
    lines.append(f"{len(chains)} chains, {len(on_chains)} flops on chains, {len(sequential)} sequential cells")
    report = "\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n"
    (args.out / "chains.txt").write_text(report)
    (args.out / "order.txt").write_text("".join(
        f"{output_bit} {index} {flop}\n" for _, output_bit, flops, _, _ in chains for index, flop in enumerate(flops, 1)))
    print(report, end="")
    if problems:
        return 1

    # the bench's chain table and instance
    lengths = ", ".join(str(len(flops)) for _, _, flops, _, _ in chains)
    inverts = ", ".join(str(inverts) for _, _, _, inverts, _ in chains)
    (args.out / "chains.svh").write_text(
        f"// generated by tests/scan/scan_chains.py from {', '.join(args.netlist)}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")

    held = dict(hold.split("=", 1) for hold in args.hold)
    connections = []
    for name, direction in top.directions.items():
        if name == "scan_in":
            actual = "scan_in"
        elif name == "scan_out":
            actual = "scan_out"
        elif direction != "input":
            actual = ""
        elif name in args.clock:
            actual = "clk"
        elif name in held:
            actual = f"1'b{held[name]}"
        else:
            actual = "'0"
        connections.append(f"  .{name}({actual})")
    (args.out / "dut.svh").write_text(
        f"// generated by tests/scan/scan_chains.py from {', '.join(args.netlist)}\n"
        f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

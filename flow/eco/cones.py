#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones that change between two netlists.

Registers are matched by instance name. A register of the new netlist that the
start lacks is new. Every register or output port whose cone reaches a new
register is an endpoint of the patch: the cones of the endpoints, back to
registers, ports and constants, are written as a Tcl patch that the layout's
ECO step applies, and a start register among them keeps its place while its D
pin moves to the copied cone.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def pin_direction(directions, master, pin):
    pins = directions.get(master, {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Ports, instances and aliases of a flat structural netlist."""
    with open(path) as netlist:
        source = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    statements = re.split(r";\s*\n", source)
    ports = {}
    instances = {}
    aliases = {}
    for statement in statements:
        body = " ".join(statement.split())
        if not body:
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", body)
        if declaration:
            direction = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        alias = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", body)
        if alias:
            aliases[net_name(alias.group(1))] = net_name(alias.group(2))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body)
        if not instance or instance.group(1) in ("module", "wire", "endmodule"):
            continue
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net) if net else None
        instances[net_name(name)] = (master, pins)
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--take", nargs="*", default=[],
                        help="start registers, by name before the kind's suffix, whose cone changes among "
                             "registers that both netlists hold, so that no new register shows it")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    ports, instances, aliases = read_netlist(args.new)
    _, start_instances, _ = read_netlist(args.start)

    # Synthesis names a register after its kind too ($_DFF_P_, $_SDFF_PP0_),
    # which changes with the logic at its D pin: a register of the start is
    # matched by the name before that suffix.
    def base_name(name):
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    start_by_base = defaultdict(list)
    for name, (master, _) in start_instances.items():
        if SEQUENTIAL.match(master):
            start_by_base[base_name(name)].append(name)
    renamed = {}
    for name, (master, _) in list(instances.items()):
        if SEQUENTIAL.match(master) and name not in start_instances and len(start_by_base[base_name(name)]) == 1:
            renamed[name] = start_by_base[base_name(name)][0]
            instances[renamed[name]] = instances.pop(name)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            continue
        for pin, net in pins.items():
            if net and pin_direction(directions, master, pin) == "OUTPUT":
                drivers[resolve(net)] = (name, pin)

    def is_register(name):
        return SEQUENTIAL.match(instances[name][0]) is not None

    def is_block(name):
        return STANDARD_CELL.search(instances[name][0]) is None

    registers = [name for name in instances if is_register(name)]
    unknown = [name for name in instances if instances[name][0] not in directions and name not in start_instances]
    if unknown:
        sys.exit(f"cones: instances of unknown masters that the start lacks: {unknown}")
    new_registers = sorted(name for name in registers if name not in start_instances)
    if not new_registers:
        sys.exit("cones: the new netlist has no register that the start lacks")
    for name in new_registers:
        if not instances[name][0].startswith("DFFHQN"):
            sys.exit(f"cones: new register {name} is a {instances[name][0]}, not a DFFHQN")

    # cone of a net back to registers, ports and constants
    def cone(net, cells, leaves):
        net = resolve(net)
        if re.match(r"^\d+'[bh][01]$", net):
            leaves.add(("const", net[-1]))
            return
        if net not in drivers:
            if ports.get(net) == "input":
                leaves.add(("port", net))
                return
            sys.exit(f"cones: net {net} has no driver")
        name, pin = drivers[net]
        if is_register(name) or is_block(name) or TIE.match(instances[name][0]):
            leaves.add(("reg", name, pin))
            return
        if name in cells:
            return
        cells.add(name)
        master, pins = instances[name]
        for input_pin, input_net in pins.items():
            if input_net and pin_direction(directions, master, input_pin) == "INPUT":
                cone(input_net, cells, leaves)

    def data_pins(name):
        master, pins = instances[name]
        return [(pin, net) for pin, net in pins.items()
                if net and pin_direction(directions, master, pin) == "INPUT" and pin != "CLK"]

    taken = set()
    for base in args.take:
        matches = [name for name in registers if base_name(name) == base and name in start_instances]
        if len(matches) != 1:
            sys.exit(f"cones: --take {base} matches {len(matches)} registers of both netlists")
        taken.add(matches[0])

    # endpoints: new registers, registers and outputs whose cone reaches one,
    # and the registers taken by name
    endpoints = {}
    for name in registers:
        for pin, net in data_pins(name):
            cells, leaves = set(), set()
            cone(net, cells, leaves)
            if name in new_registers or name in taken or any(leaf[0] == "reg" and leaf[1] in new_registers for leaf in leaves):
                endpoints[(name, pin)] = (net, cells, leaves)
    for port, direction in ports.items():
        if direction != "output":
            continue
        cells, leaves = set(), set()
        net = resolve(port)
        if net not in drivers:
            continue
        cone(net, cells, leaves)
        if any(leaf[0] == "reg" and leaf[1] in new_registers for leaf in leaves):
            endpoints[("port", port)] = (net, cells, leaves)

    # a start register whose cone changes keeps its place, and its data pin
    # moves to the copy
    changed_registers = sorted({name for name, pin in endpoints if name != "port" and name not in new_registers})
    for name, pin in endpoints:
        if name in changed_registers and pin != "D":
            sys.exit(f"cones: register {name} of the start changes at its pin {pin}, not at D")

    cells = set(new_registers)
    leaves = set()
    for net, endpoint_cells, endpoint_leaves in endpoints.values():
        cells |= endpoint_cells
        leaves |= endpoint_leaves

    # nets of the copy: those driven by a copied cell get a new name, the rest
    # name what the start provides
    def reference(net):
        net = resolve(net)
        if re.match(r"^\d+'[bh][01]$", net):
            return f"const {net[-1]}"
        if net in drivers:
            name, pin = drivers[net]
            if name in cells:
                return f"new {args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
            return f"reg {{{name}}} {pin}"
        if ports.get(net) == "input":
            return f"port {{{net}}}"
        sys.exit(f"cones: net {net} has no driver")

    lines = [
        "# generated by flow/eco/cones.py: the cells to add, each with its pins and",
        "# what they connect to, the endpoints that the copy takes over, and the",
        "# clocks of the new registers",
        "set eco_cells {}",
    ]
    for name in sorted(cells):
        master, pins = instances[name]
        cell_name = name if name in new_registers else args.prefix + name.strip("_")
        connections = []
        for pin, net in sorted(pins.items()):
            if not net or pin == "CLK" and name in new_registers:
                continue
            connections.append(f"{{{pin} {reference(net)}}}")
        lines.append(f"lappend eco_cells [list {{{cell_name}}} {master} [list {' '.join(connections)}]]")
    lines.append("set eco_outputs {}")
    for (name, pin), (net, _, _) in sorted(endpoints.items()):
        if name == "port":
            lines.append(f"lappend eco_outputs [list {{{pin}}} [list {reference(net)}]]")
    lines.append("set eco_inputs {}")
    for (name, pin), (net, _, _) in sorted(endpoints.items()):
        if name in changed_registers:
            lines.append(f"lappend eco_inputs [list {{{name}}} {pin} [list {reference(net)}]]")
    lines.append("set eco_clocks {}")
    for name in new_registers:
        lines.append(f"lappend eco_clocks [list {{{name}}} {resolve(instances[name][1]['CLK'])}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} ({instances[name][0]}, clock {instances[name][1]['CLK']})\n")
        for name, start_name in sorted(renamed.items()):
            report.write(f"register {name} is the start's {start_name}\n")
        report.write(f"start registers whose data pin moves to the copy: {len(changed_registers)}\n")
        for name in changed_registers:
            report.write(f"  {name} ({instances[name][0]})\n")
        report.write(f"endpoints: {len(endpoints)}\n")
        for (name, pin), (net, endpoint_cells, endpoint_leaves) in sorted(endpoints.items()):
            report.write(f"  {name} {pin}: {len(endpoint_cells)} cells, {len(endpoint_leaves)} inputs\n")
        report.write(f"cells to add: {len(cells)} ({len(cells) - len(new_registers)} combinational)\n")
        report.write(f"inputs from the start: {len(leaves)}\n")
        for leaf in sorted(leaves):
            report.write("  " + " ".join(leaf) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()

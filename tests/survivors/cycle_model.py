#!/usr/bin/env python3
"""One-clock cycle model of a flat netlist of Yosys's fine cells, for a miter."""

import argparse
import re
import sys

CLOCK_GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
FINE_CELL = "\\$_"

INSTANCE = re.compile(r"^  (\\?\S+)\s+(\\\S+ |\S+)\s*(?:/\*[^*]*\*/\s*)?\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
PORT_LIST = re.compile(r"^module (\S+)\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ALIAS = re.compile(r"^  assign (\\\S+ |[\w\[\]]+) = (\\\S+ |[\w\[\]]+);\n", re.M)


def pins_of(text):
    # an escaped name ends at a blank, so every net keeps one behind it
    return {name: value.strip() + " " for name, value in PIN.findall(text)}


def box_ports(paths):
    ports = {}
    for path in paths:
        for match in re.finditer(r"module (\w+)\(.*?\);(.*?)endmodule", open(path).read(), re.S):
            ports[match.group(1)] = {
                name: (kind, int(high or 0) - int(low or 0) + 1) for kind, high, low, name in DECLARATION.findall(match.group(2))}
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True, help="name of the module written")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--clock-gate", required=True, help="library cell of the clock gates")
    parser.add_argument("--boxes", action="append", default=[], help="Verilog declarations of the black boxes")
    parser.add_argument("--registers", required=True, help="register names, in the order of power_up and state")
    parser.add_argument("--box-pins", help="box pins, as instance.pin and their bits in box_in or box_out")
    parser.add_argument("-o", dest="output", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    header = PORT_LIST.search(text)
    if header is None or len(PORT_LIST.findall(text)) != 1:
        sys.exit("cycle_model: %s must hold one module" % options.netlist)
    head, body = text[:header.end()], text[header.end():]
    clocks = options.clock
    boxes = box_ports(options.boxes)

    # A register behind a clock gate loads when the gate's enable or test
    # enable is high, which is what the latch of the gate holds at the rising
    # edge. With several clocks each register also waits for the tick of its
    # own clock, so that the clocks tick in any order and together.

    # clock gates and black boxes leave the body
    gates = {}
    box_inputs = []
    box_outputs = []

    def cut(match):
        cell, name, pins = match.group(1), match.group(2).strip(), pins_of(match.group(3))
        if cell == options.clock_gate:
            if set(pins) != CLOCK_GATE_PINS:
                sys.exit("cycle_model: clock gate %s has pins %s" % (name, sorted(pins)))
            if pins["CLK"].strip() not in clocks:
                sys.exit("cycle_model: clock gate %s is clocked by %s, which is no named clock" % (name, pins["CLK"].strip()))
            gates[pins["GCLK"].strip()] = pins
            return ""
        if cell.startswith(FINE_CELL):
            return match.group(0)
        if cell not in boxes:
            sys.exit("cycle_model: %s is a %s, which is neither a fine cell, a clock gate nor a declared box" % (name, cell))
        for pin, (kind, width) in sorted(boxes[cell].items()):
            if pin not in pins:
                if kind == "output":
                    continue
                sys.exit("cycle_model: input %s of box %s is not connected" % (pin, name))
            if kind == "input" and pins[pin].strip() not in clocks:
                box_inputs.append((name.lstrip("\\") + "." + pin, width, pins[pin]))
            elif kind == "output":
                box_outputs.append((name.lstrip("\\") + "." + pin, width, pins[pin]))
        return ""

    body = INSTANCE.sub(cut, body)

    # copies of a gated clock under other names
    while True:
        copies = [match for match in ALIAS.finditer(body) if match.group(2).strip() in gates]
        if not copies:
            break
        for match in copies:
            gates[match.group(1).strip()] = gates[match.group(2).strip()]
        body = ALIAS.sub(lambda match: "" if match.group(2).strip() in gates else match.group(0), body)

    # registers, numbered by name so that both designs of a miter agree
    registers = sorted(match.group(2).strip() for match in INSTANCE.finditer(body) if match.group(1) == "\\$_DFF_P_")
    number = {name: index for index, name in enumerate(registers)}
    if len(number) != len(registers):
        sys.exit("cycle_model: two registers share a name")
    extra = []

    def tick(clock):
        return "tick[%d]" % clocks.index(clock) if len(clocks) > 1 else "1'b1"

    def register(match):
        cell, name, pins = match.group(1), match.group(2).strip(), pins_of(match.group(3))
        if not cell.startswith(FINE_CELL) or not any(word in cell for word in ("DFF", "DLATCH", "SR_", "FF_")):
            return match.group(0)
        if cell != "\\$_DFF_P_":
            sys.exit("cycle_model: register %s is a %s, which this model does not take" % (name, cell))
        index = number[name]
        clock = pins["C"].strip()
        enable = "power_up_enable[%d]" % index
        if clock in gates:
            gate = gates[clock]
            extra.append("  assign %s = (%s | %s) & %s;\n" % (enable, gate["ENA"], gate["SE"], tick(gate["CLK"].strip())))
        elif clock in clocks:
            extra.append("  assign %s = %s;\n" % (enable, tick(clock)))
        else:
            sys.exit("cycle_model: register %s is clocked by %s, which is neither a clock nor a gated clock" % (name, clock))
        held = "power_up_held[%d]" % index
        return ("  \\$_DFFE_PP_ %s (.C(%s), .D(%s), .E(%s), .Q(%s));\n" % (match.group(2), clocks[0], pins["D"], enable, held)
                + "  \\$_MUX_ power_up_mux_%d (.A(%s), .B(power_up[%d]), .S(power_up_frame), .Y(%s));\n" % (index, held, index, pins["Q"]))

    body = INSTANCE.sub(register, body)
    for gclk in gates:
        used = re.escape(gclk) + r"\s*[),}]|[({,=]\s*" + re.escape(gclk) + r"\s*[;,]"
        if re.search(used, body):
            sys.exit("cycle_model: gated clock %s still drives something other than a register" % gclk)

    # ports of the model
    count = len(registers)
    ports = ["power_up_frame", "power_up", "state"]
    declarations = ["  input power_up_frame;", "  input [%d:0] power_up;" % (count - 1), "  output [%d:0] state;" % (count - 1),
                    "  wire [%d:0] power_up_held;" % (count - 1), "  wire [%d:0] power_up_enable;" % (count - 1),
                    "  assign state = power_up_held;"]
    if len(clocks) > 1:
        ports.append("tick")
        declarations.append("  input [%d:0] tick;" % (len(clocks) - 1))
    pin_map = []
    for bus, kind, pins in (("box_in", "output", box_inputs), ("box_out", "input", box_outputs)):
        if not pins:
            continue
        total = sum(width for name, width, value in pins)
        ports.append(bus)
        declarations.append("  %s [%d:0] %s;" % (kind, total - 1, bus))
        low = 0
        for name, width, value in pins:
            part = "%s[%d:%d]" % (bus, low + width - 1, low)
            declarations.append("  assign %s = %s;" % ((part, value) if bus == "box_in" else (value, part)))
            pin_map.append("%s %s %d %d\n" % (name, bus, low + width - 1, low))
            low += width

    head = head[:header.start()] + "module %s(%s, %s);\n" % (options.module, header.group(2).strip(), ", ".join(ports))
    body = "\n".join(declarations) + "\n" + body.replace("endmodule", "".join(extra) + "endmodule", 1)
    with open(options.output, "w") as handle:
        handle.write(head + body)
    with open(options.registers, "w") as handle:
        handle.write("".join(name + "\n" for name in registers))
    if options.box_pins:
        with open(options.box_pins, "w") as handle:
            handle.write("".join(pin_map))
    print("cycle_model: %d registers, %d clock gates, %d box inputs, %d box outputs" % (
        count, len(gates), len(box_inputs), len(box_outputs)))


if __name__ == "__main__":
    main()

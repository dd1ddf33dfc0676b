#!/usr/bin/env python3
"""Miter of two cycle models of one design, with one output, bad."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^  (input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+ |\w+);", re.M)


def ports_of(path, module):
    text = open(path).read()
    if not re.search(r"^module %s\(" % re.escape(module), text, re.M):
        sys.exit("miter: no module %s in %s" % (module, path))
    return [(kind, (width or "").strip(), name.strip()) for kind, width, name in DECLARATION.findall(text)]


def width_of(width):
    high, low = re.match(r"\[(\d+):(\d+)\]", width).groups()
    return int(high) - int(low) + 1


def register_relations(options, names):
    index = {name.lstrip("\\"): position for position, name in enumerate(names)}
    relations = {}
    for item in options.relate:
        pattern, expression = item.split("=", 1)
        matched = 0
        for name, position in index.items():
            found = re.fullmatch(pattern, name)
            if not found:
                continue
            matched += 1
            text = expression
            for group, value in found.groupdict().items():
                text = text.replace("$" + group, value)

            def bits(reference):
                side = "golden" if reference.group(1) == "G" else "changed"
                base, high, low = reference.group(2), reference.group(3), reference.group(4)
                if high is None:
                    wanted = [base]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    wanted = ["%s[%d]" % (base, bit) for bit in range(int(high), int(low) + step, step)]
                for bit in wanted:
                    if bit not in index:
                        sys.exit("miter: no register %s" % bit)
                return "{%s}" % ", ".join("%s_state[%d]" % (side, index[bit]) for bit in wanted)
            relations[position] = re.sub(r"([GC])<(.*?)(?:\[(\d+):(\d+)\])?>", bits, text)
        if not matched:
            sys.exit("miter: no register matches %s" % pattern)
    return relations


def box_checks(options):
    pins = {}
    for line in open(options.box_pins):
        name, bus, high, low = line.split()
        if bus == "box_in":
            pins[name] = "[%s:%s]" % (high, low)
    relaxed = {}
    for item in options.relax:
        pattern, expression = item.split("=", 1)
        matched = [name for name in pins if re.fullmatch(pattern, name)]
        if not matched:
            sys.exit("miter: no box input matches %s" % pattern)
        for name in matched:
            box = name.rsplit(".", 1)[0]

            def pin(match):
                side = "golden" if match.group(1) == "G" else "changed"
                other = box + "." + match.group(2)
                if other not in pins:
                    sys.exit("miter: %s has no input %s" % (box, match.group(2)))
                return "%s_box_in%s" % (side, pins[other])
            relaxed[name] = re.sub(r"\b([GC])\((\w+)\)", pin, expression)
    checks = []
    for name, bits in sorted(pins.items()):
        differ = "golden_box_in%s != changed_box_in%s" % (bits, bits)
        if name in relaxed:
            differ = "(%s) && !(%s)" % (differ, relaxed[name])
        checks.append((differ, "box input " + name))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="file:module")
    parser.add_argument("--changed", required=True, help="file:module")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="input:level held in the first frames")
    parser.add_argument("--reset-frames", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="input:level held in every frame")
    parser.add_argument("--registers", help="register names, in the order of the state outputs")
    parser.add_argument("--differ", action="append", default=[],
                        help="pattern of the registers that may differ; all others must agree in every compared frame")
    parser.add_argument("--box-pins", help="map of the box pins in box_in and box_out, the same for both designs")
    parser.add_argument("--relax", action="append", default=[],
                        help="PATTERN=EXPRESSION: box inputs whose instance.pin matches may differ where the expression holds;"
                             " G(pin) and C(pin) name a pin of the same box in the golden and the changed design")
    parser.add_argument("--relate", action="append", default=[],
                        help="PATTERN=EXPRESSION: registers whose name matches may differ where the expression holds;"
                             " G<name> and C<name> name a register, or bits [a:b] of one, in the golden and the changed"
                             " design, and $group stands for a named group of the pattern")
    parser.add_argument("-o", dest="output", required=True)
    options = parser.parse_args()

    golden_file, golden_module = options.golden.split(":")
    changed_file, changed_module = options.changed.split(":")
    golden_ports = ports_of(golden_file, golden_module)
    changed_ports = ports_of(changed_file, changed_module)

    if golden_ports != changed_ports:
        sys.exit("miter: the two designs have different ports")

    resets = dict(item.split(":") for item in options.reset)
    holds = dict(item.split(":") for item in options.hold)
    inputs = [port for port in golden_ports if port[0] == "input" and port[2] != "power_up_frame"]
    if any(port[2] == "box_in" for port in golden_ports) and not options.box_pins:
        sys.exit("miter: the designs have boxes, so the map of their pins is needed")
    outputs = [port for port in golden_ports if port[0] == "output" and port[2] not in ("state", "box_in")]
    names = {port[2] for port in inputs}
    for name in list(resets) + list(holds) + options.clock:
        if name not in names:
            sys.exit("miter: %s is no input of %s" % (name, golden_module))
    if options.reset_frames < 1:
        sys.exit("miter: the resets must be held for one frame at least")

    frames = options.reset_frames
    lines = ["module survivor_miter(%s, bad);" % ", ".join(port[2] for port in inputs)]
    for kind, width, name in inputs:
        lines.append("  input %s%s;" % (width + " " if width else "", name))
    lines.append("  output bad;")
    lines.append("")
    lines.append("  reg [%d:0] frame = %d'd1;" % (frames, frames + 1))
    lines.append("  always @(posedge %s) frame <= {frame[%d:0], 1'b0};" % (options.clock[0], frames - 1))
    lines.append("  wire first = frame[0];")
    lines.append("  wire held = |frame[%d:0];" % (frames - 1))
    lines.append("")
    for kind, width, name in [port for port in golden_ports if port[0] == "output"]:
        lines.append("  wire %sgolden_%s;" % (width + " " if width else "", name))
        lines.append("  wire %schanged_%s;" % (width + " " if width else "", name))
    lines.append("")
    for prefix, module, ports in (("golden", golden_module, golden_ports), ("changed", changed_module, changed_ports)):
        connections = []
        for kind, width, name in ports:
            if kind == "output":
                connections.append(".%s(%s_%s)" % (name, prefix, name))
            elif name == "power_up_frame":
                connections.append(".power_up_frame(first)")
            elif name == "tick":
                # every clock ticks while the resets are held
                connections.append(".tick(held ? {%s{1'b1}} : tick)" % width_of(width))
            elif name in holds:
                connections.append(".%s(1'b%s)" % (name, holds[name]))
            elif name in resets:
                connections.append(".%s(held ? 1'b%s : %s)" % (name, resets[name], name))
            else:
                connections.append(".%s(%s)" % (name, name))
        lines.append("  %s u_%s (%s);" % (module, prefix, ", ".join(connections)))
    lines.append("")
    checks = [("golden_%s != changed_%s" % (port[2], port[2]), port[2]) for port in outputs]
    if options.box_pins:
        checks += box_checks(options)
    if options.registers:
        names = [line.strip() for line in open(options.registers) if line.strip()]
        patterns = [re.compile(pattern) for pattern in options.differ]
        agree = [index for index, name in enumerate(names) if not any(pattern.search(name) for pattern in patterns)]
        for pattern in patterns:
            if not any(pattern.search(name) for name in names):
                sys.exit("miter: no register matches %s" % pattern.pattern)
        relations = register_relations(options, names)
        for index in agree:
            differ = "golden_state[%d] != changed_state[%d]" % (index, index)
            if index in relations:
                differ = "(%s) && !(%s)" % (differ, relations[index])
            checks.append((differ, names[index]))
        print("miter: %d registers must agree, %d of them unless a relation holds, %d may differ" % (
            len(agree), len([index for index in agree if index in relations]), len(names) - len(agree)))

    # Both designs get the same inputs and power-up. The resets are held, and
    # nothing is compared, in the first frames.
    lines.append("  assign bad = !held && (%s);" % " || ".join(check for check, name in checks))
    lines.append("endmodule")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("miter: %d inputs, %d outputs compared from frame %d" % (len(inputs), len(outputs), frames))


if __name__ == "__main__":
    main()

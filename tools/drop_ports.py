#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the named output ports turned into wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output {port} in {source}")
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {port} is not in the port list of {source}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
open(target, "w").write(text)

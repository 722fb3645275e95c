#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made inner wires: remove_ports.py IN OUT PORT.."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(r"(\(|,)\s*\\?%s\s*(?=,|\))" % re.escape(port), r"\1", header, count=1)
    if not count:
        sys.exit(f"remove_ports: {port} is not a port of {source}")
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if not count:
        sys.exit(f"remove_ports: {port} is not an output of {source}")
header = re.sub(r"\(\s*,", "(", header)
header = re.sub(r",\s*,", ",", header)
header = re.sub(r",\s*\)", ")", header)
open(target, "w").write(header + body)

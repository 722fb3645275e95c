#!/usr/bin/env python3
import re
import sys

USAGE = "usage: wrapper.py NETLIST DESIGN OUTPUT"


def block_ports(netlist, design):
    inside = False
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][\w$]*)\s*;")
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(design), line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = declaration.match(line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not inside:
        sys.exit(f"no module {design} in {netlist}")
    if not ports:
        sys.exit(f"module {design} in {netlist} has no ports")
    return ports


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    netlist, design, output = sys.argv[1:4]
    ports = block_ports(netlist, design)
    names = [name for _, _, name in ports]
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {design} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"{output}: {design} with {len(ports)} ports")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import os
import sys

USAGE = "usage: port_timing.py REPORT CASE... (each CASE names CASE.layout.tsv and CASE.model.tsv)"

HEADING = """Port timing of the Liberty models against the routed layouts (ps)
==================================================================

Each time counts from the clock's edge at the block's clock port, so it does not
depend on the register to which the SDC refers the port budgets. An input's setup
is the latest arrival at the port before the capturing edge, its hold the earliest
arrival after the launching edge, and an output's delay its arrival after the
launching edge (latest and earliest). All are timed by the router's timer under
the mode's SDC at one corner, with its uncertainty, derates and driving cells, on
the routed netlist with its SPEF and on a netlist that holds the model alone.
A time on one side only is a path that one of the two views lacks.
"""


def read_table(path):
    rows = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"unreadable line in {path}: {line!r}")
            value = None if fields[2] == "none" else float(fields[2])
            rows[(fields[0], fields[1])] = value
    if not rows:
        sys.exit(f"{path} is empty")
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    output, cases = sys.argv[1], sys.argv[2:]
    summary = []
    sections = []
    for case in cases:
        layout = read_table(case + ".layout.tsv")
        model = read_table(case + ".model.tsv")
        name = os.path.basename(case)
        design, mode, corner = name.rsplit("_", 2)
        lines = [f"{design}, {mode}, {corner.upper()}", ""]
        lines.append(f"  {'port':<16}{'time':<11}{'layout':>8}{'model':>8}{'model - layout':>16}")
        worst = (0.0, "")
        compared = 0
        unmatched = []
        for key in layout:
            port, quantity = key
            ours, theirs = layout[key], model.get(key)
            if ours is None and theirs is None:
                lines.append(f"  {port:<16}{quantity:<11}{'no path':>8}{'no path':>8}")
                continue
            if ours is None or theirs is None:
                unmatched.append(f"{port} {quantity}")
                shown = [f"{value:.1f}" if value is not None else "no path" for value in (ours, theirs)]
                lines.append(f"  {port:<16}{quantity:<11}{shown[0]:>8}{shown[1]:>8}")
                continue
            difference = theirs - ours
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {quantity}")
            lines.append(f"  {port:<16}{quantity:<11}{ours:>8.1f}{theirs:>8.1f}{difference:>16.1f}")
        sections.append("\n".join(lines))
        summary.append((design, mode, corner.upper(), compared, worst, unmatched))

    text = [HEADING, "Summary", "-------", ""]
    text.append(f"  {'block':<10}{'mode':<7}{'corner':<8}{'times':>6}  largest difference")
    for design, mode, corner, compared, worst, unmatched in summary:
        largest = f"{worst[0]:+.1f} ps ({worst[1]})" if worst[1] else "none"
        text.append(f"  {design:<10}{mode:<7}{corner:<8}{compared:>6}  {largest}")
        if unmatched:
            text.append(f"    timed on one side only: {', '.join(unmatched)}")
    text.append("")
    text.append("By block, mode and corner")
    text.append("-------------------------")
    text.append("")
    text.append("\n\n".join(sections))
    with open(output, "w") as target:
        target.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import sys

USAGE = "usage: supply_pins.py ABSTRACT.lef OUTPUT.lef LAYER"
SUPPLY_PINS = ("VDD", "VSS")


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    source, target, layer = sys.argv[1:4]
    with open(source) as abstract:
        lines = abstract.read().split("\n")

    # The abstract writer also makes pins of the rail and strap ends that meet the die's edge.
    # Only the straps on the supply layer are kept as pins, and the edge pieces, which the
    # obstructions cover, are left out.
    kept = []
    pin = None
    keep = True
    dropped = 0
    remaining = {name: 0 for name in SUPPLY_PINS}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
            keep = True
        elif pin in SUPPLY_PINS and words[:1] == ["LAYER"]:
            keep = words[1] == layer
        elif pin in SUPPLY_PINS and words[:1] == ["END"]:
            keep = True
        elif pin in SUPPLY_PINS and words[:1] == ["RECT"]:
            if keep:
                remaining[pin] += 1
            else:
                dropped += 1
                continue
        if pin in SUPPLY_PINS and not keep:
            continue
        kept.append(line)

    for name, count in remaining.items():
        if count == 0:
            sys.exit(f"{source}: no shape of {name} on {layer}")
    with open(target, "w") as output:
        output.write("\n".join(kept))
    print(f"{target}: VDD and VSS on {layer} ({remaining['VDD']} and {remaining['VSS']} shapes), "
          f"{dropped} edge pieces on other layers left out")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import glob
import os
import re
import sys

USAGE = "usage: check_port_registers.py PLACED.def TILE.lef [LIMIT_UM]"
PORTS = re.compile(r"^(ls_|est_)")
LIMIT_UM = 10.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            pins[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if found:
            # the connections come before any routing, whose points are also in parentheses
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", found.group(2))[0]
            nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return components, pins, nets


def main():
    if len(sys.argv) < 3:
        fail(USAGE)
    def_path, tile_lef = sys.argv[1], sys.argv[2]
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else LIMIT_UM
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    try:
        masters = lef_pins(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) + [tile_lef])
        components, pins, nets = read_def(def_path)
    except (OSError, AttributeError) as error:
        fail(f"cannot read the layout: {error}")
    if not components or not nets:
        fail(f"{def_path} holds no placed components or nets")

    # pins of every net, by direction
    net_of = {}
    for net, terminals in nets.items():
        for component, pin in terminals:
            net_of[(component, pin)] = net

    def direction(component, pin):
        master = components.get(component, (None,))[0]
        if master not in masters or pin not in masters[master]:
            fail(f"no LEF pin {pin} for {component} ({master})")
        return masters[master][pin]

    def is_register(master):
        return re.match(r"^(SDF|DFF)", master) is not None

    def is_buffer(master):
        return re.match(r"^(BUF|INV|HB)", master) is not None

    def registers_of(port):
        # registers that take the port's data, or drive it, through at most a few logic gates;
        # buffers and inverters that repair strings along the way are not counted
        inward = pins_direction[port] == "INPUT"
        frontier = [(pins[port][0], 0)]
        seen = set()
        found = set()
        for _ in range(16):
            following = []
            for net, gates in frontier:
                if net in seen:
                    continue
                seen.add(net)
                for component, pin in nets.get(net, []):
                    if component == "PIN" or direction(component, pin) != ("INPUT" if inward else "OUTPUT"):
                        continue
                    master = components[component][0]
                    if master == "che_tile" or master.startswith("fakeram") or master.startswith("ICG"):
                        continue
                    if is_register(master):
                        if not inward or pin == "D":
                            found.add(component)
                        continue
                    depth = gates if is_buffer(master) else gates + 1
                    if depth > 4:
                        continue
                    for other, other_direction in masters[master].items():
                        if other_direction == ("OUTPUT" if inward else "INPUT") and (component, other) in net_of:
                            following.append((net_of[(component, other)], depth))
            frontier = following
        return sorted(found)

    text = open(def_path).read()
    pins_direction = dict(re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", text))
    checked = 0
    failures = []
    worst = (0.0, None)
    for port in sorted(pins):
        if not PORTS.match(port):
            continue
        registers = registers_of(port)
        if not registers:
            failures.append(f"{port} reaches no register within a few gates")
        for register in registers:
            _, x, y = components[register]
            _, pin_x, pin_y = pins[port]
            distance = abs(x - pin_x) + abs(y - pin_y)
            checked += 1
            if distance > worst[0]:
                worst = (distance, f"{port} -> {register}")
            if distance > limit:
                failures.append(f"{port}: register {register} is {distance:.1f} um from its pin")
    if not checked and not failures:
        fail("no stream or estimate ports found")
    print(f"{checked} port registers checked, farthest {worst[0]:.1f} um ({worst[1]}), limit {limit:.1f} um")
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        fail(f"{len(failures)} port registers are out of place")
    print("PASS")


if __name__ == "__main__":
    main()

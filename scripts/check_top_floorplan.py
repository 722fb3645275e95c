#!/usr/bin/env python3
import os
import re
import sys

USAGE = "usage: check_top_floorplan.py PLACED.def TILE.lef"
RATIO = (3.25, 3.75)
COLUMNS, ROWS = 8, 2
CHANNEL_MAX = 10.0
SRAM_ORIENTS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}
PIN_SIDE_MIN = 10.0
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
TOP_LAYER = "M7"
EDGE_TOLERANCE = 1.0
AHB = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready",
       "hrdata", "hreadyout", "hresp", "clk", "rst_n", "hclk", "hresetn")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lef_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in
                  re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section)]
    pins = []
    found = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (found.group(1).split(";") if found else []):
        pin = re.search(r"- (\S+) .*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if pin and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins.append((pin.group(1), pin.group(2), int(pin.group(3)) / units, int(pin.group(4)) / units))
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (found.group(1).split(";") if found else []):
        if "PLACEMENT" in entry and "+ SOFT" not in entry and "+ PARTIAL" not in entry:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                blockages.append([int(v) / units for v in rect.groups()])
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", found.group(1))) if found else set()
    return die, components, pins, blockages, wire_layers


def covered(region, blockages):
    left, bottom, right, top = region
    return any(b[0] <= left + 0.01 and b[1] <= bottom + 0.01 and b[2] >= right - 0.01 and b[3] >= top - 0.01
               for b in blockages)


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    def_path, tile_lef = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    try:
        sizes = lef_sizes(tile_lef)
        for name in ("fakeram_256x64.lef", "fakeram_256x128.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
            sizes.update(lef_sizes(os.path.join(lef_dir, name)))
        die, components, pins, blockages, wire_layers = read_def(def_path)
    except (OSError, AttributeError, ValueError) as error:
        fail(f"cannot read the layout: {error}")
    if "che_tile" not in sizes:
        fail(f"{tile_lef} has no che_tile")
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    ratio = width / height
    check(RATIO[0] <= ratio <= RATIO[1], f"die {width:.1f} x {height:.1f} um has ratio {ratio:.2f}, outside {RATIO}")

    # tile array: two rows of eight in R0, tile i in row i/8 and column i%8
    tile_w, tile_h = sizes["che_tile"]
    tiles = [c for c in components if c[1] == "che_tile"]
    if not check(len(tiles) == COLUMNS * ROWS, f"{len(tiles)} tiles placed, expected {COLUMNS * ROWS}"):
        tiles = []
    for name, _, x, y, orient in tiles:
        check(orient == "N", f"tile {name} stands in {orient}, not R0")
    row_ys = sorted({round(t[3], 3) for t in tiles})
    check(not tiles or len(row_ys) == ROWS, f"tiles stand in {len(row_ys)} rows, expected {ROWS}")
    tile_box = {}
    for row, y in enumerate(row_ys):
        line = sorted((t for t in tiles if round(t[3], 3) == y), key=lambda t: t[2])
        check(len(line) == COLUMNS, f"tile row {row} holds {len(line)} tiles")
        for column, (name, _, x, _, _) in enumerate(line):
            numbers = re.findall(r"\d+", name)
            check(numbers and int(numbers[-1]) == row * COLUMNS + column,
                  f"tile {name} stands in row {row} column {column}")
            if numbers:
                tile_box[int(numbers[-1])] = (x, y, x + tile_w, y + tile_h)
        for left, right in zip(line, line[1:]):
            gap = right[2] - (left[2] + tile_w)
            check(0 <= gap <= CHANNEL_MAX, f"channel of {gap:.2f} um between {left[0]} and {right[0]}")
            check(covered((left[2] + tile_w, y, right[2], y + tile_h), blockages),
                  f"no hard placement blockage over the channel after {left[0]}")
        if line:
            check(covered((die[0], y, line[0][2], y + tile_h), blockages) or line[0][2] - die[0] < 0.01,
                  f"no hard placement blockage west of {line[0][0]}")
    for lower, upper in zip(row_ys, row_ys[1:]):
        gap = upper - (lower + tile_h)
        check(0 <= gap <= CHANNEL_MAX, f"channel of {gap:.2f} um between the tile rows")
    array_bottom = row_ys[0] if row_ys else die[1]

    # srams upright in the end column east of the tile array, within the height of the array,
    # each with open rows on its pin side
    array_top = row_ys[-1] + tile_h if row_ys else die[3]
    array_right = max(t[2] for t in tiles) + tile_w if tiles else die[0]
    srams = [c for c in components if c[1].startswith("fakeram")]
    check(len(srams) == 4, f"{len(srams)} srams placed, expected 4")
    macro_boxes = [(c[0],) + footprint(c, sizes) for c in components if c[1] == "che_tile" or c[1].startswith("fakeram")]
    for name, master, x, y, orient in srams:
        if not check(orient in SRAM_ORIENTS, f"sram {name} stands in {orient}, turned, not one of {', '.join(SRAM_ORIENTS.values())}"):
            continue
        sram_w, sram_h = sizes[master]
        check(x >= array_right - 0.01 and x + sram_w <= die[2] + 0.01 and y >= array_bottom - 0.01
              and y + sram_h <= array_top + 0.01, f"sram {name} is not within the end column")
        if orient in ("N", "FS"):
            band = (x - PIN_SIDE_MIN, y, x, y + sram_h)
        else:
            band = (x + sram_w, y, x + sram_w + PIN_SIDE_MIN, y + sram_h)
        blocked = [other for other, left, bottom, right, top in macro_boxes if other != name
                   and left < band[2] - 0.01 and right > band[0] + 0.01 and bottom < band[3] - 0.01 and top > band[1] + 0.01]
        check(not blocked and die[0] <= band[0] and band[2] <= die[2],
              f"pins of sram {name} face {blocked[0] if blocked else 'the die edge'} within {PIN_SIDE_MIN:.0f} um")
    for index, first in enumerate(macro_boxes):
        for second in macro_boxes[index + 1:]:
            if first[1] < second[3] - 0.01 and second[1] < first[3] - 0.01 and first[2] < second[4] - 0.01 and second[2] < first[4] - 0.01:
                failures.append(f"{first[0]} and {second[0]} overlap")

    # no cell stands in a keep-out
    for name, master, x, y, _ in components:
        if master == "che_tile" or master.startswith("fakeram") or master not in sizes:
            continue
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        for box in blockages:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                failures.append(f"cell {name} stands in a keep-out")
                break

    # pin sides and lanes; signal layers up to M7
    for name, layer, x, y in pins:
        check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        side = ("south" if y - die[1] <= EDGE_TOLERANCE else "north" if die[3] - y <= EDGE_TOLERANCE
                else "west" if x - die[0] <= EDGE_TOLERANCE else "east" if die[2] - x <= EDGE_TOLERANCE else "inside")
        base = name.split("[")[0]
        expected = ("south" if base.startswith("ls_") else "north" if base.startswith("est_")
                    else "west" if base.startswith("scan_") else "east" if base in AHB else None)
        check(expected is None or side == expected, f"pin {name} is on the {side} edge, not {expected}")
        if base.startswith("ls_") and base != "ls_data":
            check(x >= array_right - 0.01, f"pin {name} is not at the east end, next to the statistics store")
        bit = re.match(r"(ls_data|est_data)\[(\d+)\]$", name)
        if bit and int(bit.group(2)) // 32 in tile_box:
            box = tile_box[int(bit.group(2)) // 32]
            check(box[0] <= x <= box[2], f"pin {name} is not under the column of its lane's tile")
    check(not (wire_layers - SIGNAL_LAYERS - {"M1"}), f"signal wires on {sorted(wire_layers - SIGNAL_LAYERS - {'M1'})}")
    plan = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top", "plan.tcl")
    try:
        setting = re.search(r"^set max_layer (\S+)", open(plan).read(), re.M)
    except OSError:
        setting = None
    check(setting is not None and setting.group(1) == TOP_LAYER, f"the flow's top signal layer is not {TOP_LAYER}")

    # strip utilization, for the record
    if tiles:
        regions = {"south strip": (die[0], die[1], die[2], array_bottom),
                   "north strip": (die[0], array_top, die[2], die[3]),
                   "east column": (array_right, array_bottom, die[2], array_top),
                   "row channel": (die[0], row_ys[0] + tile_h, array_right, row_ys[-1])}
        for label, (left, bottom, right, top) in regions.items():
            free = (right - left) * (top - bottom)
            used = 0.0
            for component in components:
                x, y, right_edge, top_edge = footprint(component, sizes)
                overlap = max(0, min(right_edge, right) - max(x, left)) * max(0, min(top_edge, top) - max(y, bottom))
                if component[1].startswith("fakeram") or component[1] == "che_tile":
                    free -= overlap
                else:
                    used += overlap
            for box in blockages:
                free -= max(0, min(box[2], right) - max(box[0], left)) * max(0, min(box[3], top) - max(box[1], bottom))
            print(f"{label}: {used:.0f} um2 of cells in {free:.0f} um2, {100 * used / max(free, 1):.1f}%")

    print(f"die {width:.2f} x {height:.2f} um, ratio {ratio:.2f}; {len(tiles)} tiles, {len(srams)} srams, {len(pins)} pins")
    if failures:
        for line in failures[:30]:
            print(f"  {line}")
        fail(f"{len(failures)} departures from the floorplan")
    print("PASS")


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes.get(master, (0, 0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


if __name__ == "__main__":
    main()

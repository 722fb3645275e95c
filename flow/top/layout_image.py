import re
import pya

# picture of the routed top:
#   klayout -zz -r layout_image.py -rd gds=FILE -rd def_file=FILE -rd lefs="FILE ..." -rd png=FILE -rd width=PIXELS
# Routing layers M2 to M7 in grey; tiles framed in blue, SRAMs in orange, the strips and the
# end column in green, and the hand-built clock trunk, channel tree and tile leaves in red.

text = open(def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

# macros from the components
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = {name: [] for name in ("che_tile", "fakeram_256x64", "fakeram_256x128")}
for master, x, y in re.findall(r"^\s*- \S+ (che_tile|fakeram_256x64|fakeram_256x128) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
    placed[master].append((float(x) / units, float(y) / units))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
for layer in view.each_layer():
    layer.visible = layer.source_layer in {20, 30, 40, 50, 60, 70}

# macro outlines from their abstracts, since the SRAMs' cells are empty in the GDS
sizes = {}
for lef in lefs.split():
    for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(size_x), float(size_y))


def cell_size(name):
    if name not in sizes:
        raise SystemExit("no abstract of %s among %s" % (name, lefs))
    return sizes[name]


# the overlays are drawn on layers of their own in the picture's copy of the layout
top = view.active_cellview().cell
overlay = {"tiles": (1001, 0x4080ff), "srams": (1002, 0xff9020), "strips": (1003, 0xffffff), "clock": (1004, 0xff3030)}


def draw(kind, path):
    top.shapes(layout.layer(overlay[kind][0], 0)).insert(path)


def frame(box, kind, width=2.0):
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    draw(kind, pya.DPath(corners, width))


boxes = {}
for master, kind in (("che_tile", "tiles"), ("fakeram_256x64", "srams"), ("fakeram_256x128", "srams")):
    if not placed[master]:
        raise SystemExit("no %s in %s" % (master, def_file))
    cell_width, cell_height = cell_size(master)
    for x, y in placed[master]:
        # orientation leaves the outline's size unchanged for the upright placements used here
        box = pya.DBox(x, y, x + cell_width, y + cell_height)
        boxes.setdefault(master, []).append(box)
        frame(box, kind)

# strips and end column, from the tile array's extent
tiles = boxes["che_tile"]
west = min(b.left for b in tiles)
east = max(b.right for b in tiles)
south = min(b.bottom for b in tiles)
north = max(b.top for b in tiles)
for box in (pya.DBox(die[0], die[1], east, south), pya.DBox(die[0], north, east, die[3]),
            pya.DBox(east, die[1], die[2], die[3])):
    frame(box, "strips", 1.0)

# hand-built clock nets, drawn from their routed segments
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
segments = 0
for block in re.split(r"\n\s*- ", nets):
    name = block.split(None, 1)[0] if block.strip() else ""
    if not re.match(r"clk_(trunk|node|tiles|registers|leaf)[^ ]*_out$", name) and name != "clk":
        continue
    for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+)(?: \S+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: \S+)? \)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        path = pya.DPath([pya.DPoint(float(x1) / units, float(y1) / units),
                          pya.DPoint(float(x2) / units, float(y2) / units)], 1.2)
        draw("clock", path)
        segments += 1
if not segments:
    raise SystemExit("no routed clock trunk in %s" % def_file)

view.add_missing_layers()
colors = {number: color for number, color in overlay.values()}
for layer in view.each_layer():
    if layer.source_layer in colors:
        layer.visible = True
        layer.fill_color = colors[layer.source_layer]
        layer.frame_color = colors[layer.source_layer]
        layer.dither_pattern = 0
box = pya.DBox(die[0], die[1], die[2], die[3])
view.zoom_box(box)
size = int(width)
view.save_image_with_options(png, size, max(1, int(size * box.height() / box.width())), 0, 0, 0, box, False)
print("wrote %s: %d tiles, %d srams, %d clock segments" % (png, len(tiles),
      len(boxes["fakeram_256x64"]) + len(boxes["fakeram_256x128"]), segments))

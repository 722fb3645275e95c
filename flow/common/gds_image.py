import pya

# picture of a final layout: klayout -zz -r gds_image.py -rd gds=FILE -rd png=FILE -rd width=PIXELS
# Only the routing layers M2 to M7 are drawn: the supply mesh above and the cells' outlines
# would cover them.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {20, 30, 40, 50, 60, 70}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
size = int(width)
view.save_image_with_options(png, size, max(1, int(size * box.height() / box.width())), 0, 0, 0, box, False)

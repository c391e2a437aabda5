# ============================================================================
# eco_png.py : picture of the cells and nets that the ECO changed
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Boxes from the ECO's lists
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")

layers = {}
for number, kind in enumerate(["die", "macro", "swapped", "resized", "inserted", "eco", "access", "router"]):
    layers[kind] = layout.layer(number + 1, 0)

def read_boxes(path, kind_column, first_coordinate):
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith(("kind\t", "cause\t")):
            raise RuntimeError("eco picture: unexpected header in " + path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = (float(value) for value in fields[first_coordinate:first_coordinate + 4])
            kind = fields[kind_column]
            if kind not in layers:
                raise RuntimeError("eco picture: unknown kind " + kind + " in " + path)
            box = pya.DBox(x0, y0, x1, y1)
            if kind in ("swapped", "resized", "inserted"):
                box = box.enlarged(pya.DVector(max(0.0, (1.2 - box.width()) / 2), max(0.0, (1.2 - box.height()) / 2)))
            top.shapes(layers[kind]).insert(box)

read_boxes(cells, 0, 3)
read_boxes(nets, 0, 2)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

def show(kind, fill, frame, dither, width=1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(layers).index(kind) + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Nets as frames under the cells, and cells filled on top, drawn at least
# 1.2 um wide so that one placement site shows at this scale
show("die", 0x000000, 0x808080, 1)
show("macro", 0x404040, 0x808080, 0)
show("eco", 0x000000, 0x2f6fbf, 1)
show("access", 0x000000, 0xffa000, 1, 2)
show("router", 0x000000, 0xff3030, 1, 2)
show("swapped", 0x3f9fff, 0x3f9fff, 0, 2)
show("resized", 0xffd000, 0xffd000, 0, 3)
show("inserted", 0x40e040, 0x40e040, 0, 3)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
box = top.dbbox()
margin = box.width() / 50
box = box.enlarged(pya.DVector(margin, margin))
height = int(round(int(width) * box.height() / box.width()))
view.save_image_with_options(image, int(width), height, 0, 1, 0, box, False)

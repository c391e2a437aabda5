# ============================================================================
# layout_png.py : small picture of the routed layout
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Layout from DEF and LEF
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.clear_layers()

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The reader numbers the layers itself, so each is found by name. Cell
# outlines are taken one level down only, because the die outline lies on
# the same layer at the top.
numbers = {}
loaded = view.active_cellview().layout()
for index in loaded.layer_indexes():
    info = loaded.get_info(index)
    numbers[info.name] = "%d/%d" % (info.layer, info.datatype)

def show(name, levels, fill, frame, marked=False, width=1):
    layer = pya.LayerPropertiesNode()
    layer.source = numbers[name] + " " + levels
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = 0
    layer.marked = marked
    layer.width = width
    view.insert_layer(view.end_layers(), layer)

show("OUTLINE", "#0..1", 0x000000, 0x808080)
show("OUTLINE", "#1..2", 0x8c8c8c, 0x8c8c8c)

# Signal and clock wires of the top cell, lowest layer first
wires = [("M2", 0x1f3f7f), ("M3", 0x1f6f4f), ("M4", 0x7f5f1f),
         ("M5", 0x7f2f6f), ("M6", 0x2f8fbf), ("M7", 0xdfdfdf)]
for name, colour in wires:
    if name in numbers:
        show(name, "#0..1", colour, colour)
show("M4.OBS",  "#1..2", 0x6fae3f, 0x9ad26a)
show("M4.PIN",  "#0..1", 0xff3030, 0xff3030, True, 3)
show("M5.PIN",  "#0..1", 0xffd000, 0xffd000, True, 3)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
box = view.active_cellview().cell.dbbox()
margin = box.width() / 50
box = box.enlarged(pya.DVector(margin, margin))
height = int(round(int(width) * box.height() / box.width()))
view.save_image_with_options(image, int(width), height, 0, 1, 0, box, False)

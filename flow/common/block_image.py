import os
import pya

platform = os.environ["PLATFORM_DIR"]
cell_lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
cell_lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]


def def_options(lefs):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_special_routing = False
    config.produce_routing = False
    return options


# Every cell comes from its LEF, whose foreign cells would be empty. The slice's own DEF
# gives its cells and banks, since the top's DEF holds only the slice abstract.
slice_layout = pya.Layout()
slice_layout.read(os.environ["STLF_SLICE_DEF"], def_options(cell_lefs + [platform + "/lef/fakeregfile_32x46.lef"]))

top_lefs = cell_lefs + [platform + "/lef/fakeram7_128x64.lef", os.environ["STLF_SLICE_LEF"]]
layout = pya.Layout()
layout.read(os.environ["STLF_DEF"], def_options(top_lefs))
top = layout.top_cell()

# one layer for each kind of instance in a flat picture layout: standard cells,
# memories, slices and the die
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("stlf")
kinds = {"cells": picture.layer(1, 0), "memories": picture.layer(2, 0), "slices": picture.layer(3, 0),
         "die": picture.layer(4, 0)}
skipped = ("FILLER", "DECAP", "TAP", "VIA", "via")


def mark(cell, transform):
    for inst in cell.each_inst():
        child = inst.cell
        place = transform * inst.trans
        box = child.bbox().transformed(place)
        if child.name == "stlf_slice":
            canvas.shapes(kinds["slices"]).insert(box)
            mark(slice_layout.top_cell(), place)
        elif child.name.startswith("fake"):
            canvas.shapes(kinds["memories"]).insert(box)
        elif not child.name.startswith(skipped):
            canvas.shapes(kinds["cells"]).insert(box)


mark(top, pya.Trans())
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    for shape in top.shapes(outline).each():
        canvas.shapes(kinds["die"]).insert(shape)
picture_file = os.environ["STLF_IMAGE"] + ".gds"
picture.write(picture_file)

view = pya.LayoutView()
view.load_layout(picture_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

styles = {1: (0xa8b4c4, 0), 2: (0xd07020, 0), 3: (0x1f3a60, 1), 4: (0x1f3a60, 1)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    color, pattern = styles[properties.source_layer]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1 if properties.source_layer == 1 else 2
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
width, height = os.environ.get("STLF_IMAGE_SIZE", "900 600").split()
view.save_image(os.environ["STLF_IMAGE"], int(width), int(height))
os.remove(picture_file)

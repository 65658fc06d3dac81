import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/fakeregfile_32x46.lef"]
lefs += os.environ.get("STLF_IMAGE_LEFS", "").split()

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

view = pya.LayoutView()
view.load_layout(os.environ["STLF_DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

# cell outlines and the M8 supply straps, and the wires of a routed layout
shown = os.environ.get("STLF_IMAGE_LAYERS", "OUTLINE M8").split()
colors = {"M2": 0x6080ff, "M3": 0x60c060, "M4": 0xe0a040, "M5": 0xc060c0, "M6": 0x40c0c0, "M7": 0x909090}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split()[0].split("@")[0]
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.lower_hier_level = 1
        properties.upper_hier_level = 2
        properties.fill_color = 0x4060a0
        properties.frame_color = 0x203050
        properties.dither_pattern = 0
    elif name == "M8":
        properties.fill_color = 0xc08040
        properties.frame_color = 0xc08040
    elif name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
width, height = os.environ.get("STLF_IMAGE_SIZE", "1400 620").split()
view.save_image(os.environ["STLF_IMAGE"], int(width), int(height))

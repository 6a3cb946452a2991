import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False

view = pya.LayoutView()
for key, value in (("text-visible", "false"), ("inst-visible", "false"), ("grid-visible", "false"),
                   ("ghost-cells-visible", "false"), ("background-color", "#ffffff")):
    view.set_config(key, value)
view.load_layout(def_path, options, "", True)
view.max_hier()

# signal wiring by layer over the cell outlines; the supply straps stay pale
colours = {"Metal1": 0x8080ff, "Metal2": 0xd04040, "Metal3": 0x30a030, "Metal4": 0xc08000, "Metal5": 0x9040c0,
           "TopMetal1": 0xc0c0c0}
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name
    base = name.split(".")[0]
    node.visible = name == "OUTLINE" or base in colours
    if name == "OUTLINE":
        node.fill_color = 0xe8e8e8
        node.frame_color = 0xc0c0c0
        node.dither_pattern = 1
    elif base in colours:
        node.fill_color = colours[base]
        node.frame_color = colours[base]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(out, int(width), max(200, int(int(width) * box.height() / box.width())))

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_path, options, "", True)
view.max_hier()

# cell and macro outlines and the keep-outs, nothing else
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = layout.get_info(node.layer_index()).name
    node.visible = name in ("OUTLINE", "PLACEMENT_BLK")
    if name == "PLACEMENT_BLK":
        node.fill_color = 0xe0c060
        node.frame_color = 0xe0c060
        node.dither_pattern = 5
    if name == "OUTLINE":
        node.fill_color = 0x3a6ea5
        node.frame_color = 0x1f3f66
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(out, int(width), max(200, int(int(width) * box.height() / box.width())))

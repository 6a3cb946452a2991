import pya

# the kit's technology, read from its run-time copy so that the map file resolves beside it
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_layout_files = layouts.split(",")
config.read_lef_with_def = False
config.map_file = map_file

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# every placed master needs the kit's layout, not the LEF's abstract
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without layout: " + ", ".join(missing[:20]))

# written under a temporary name, so the format is named
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# no time stamps, so that the same layout always streams to the same file
save.gds2_write_timestamps = False
layout.write(out, save)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))

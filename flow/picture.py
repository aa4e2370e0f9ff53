import pya

# lefdef reading
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# cell and macro outlines, blockages and signal pins; the grid, its M9 pins
# and the wires would hide them
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source
    supply_pin = ".PIN" in name and ("M8" in name or "M9" in name)
    shown = "OUTLINE" in name or "PLACEMENT_BLK" in name or (".PIN" in name and not supply_pin)
    properties.visible = shown
    if "OUTLINE" in name:
        properties.dither_pattern = 1
        properties.frame_color = 0x6080c0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2400, 1240)

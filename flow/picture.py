import os
import pya

platform = os.environ["PLATFORM"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]
lefdef.map_file = platform + "/sg13g2.map"
lefdef.produce_cell_outlines = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(platform + "/sg13g2.lyp")

# Cells show by their Metal1, macros by their Metal4, the grid by TopMetal1.
shown = {"Metal1.drawing", "Metal4.drawing", "TopMetal1.drawing", "Metal2.pin", "Metal3.pin"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.name in shown
    layer.next()

view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 760)

import os
import pya

platform = os.environ["PLATFORM"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]
lefdef.map_file = platform + "/sg13g2.map"
lefdef.produce_cell_outlines = True
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1600, 1000)

# Placement picture (klayout -zz -r scripts/placement_image.py -rd layout=DEF -rd views=DIR -rd image=PNG)
import os
import pya

kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/sky130hd/lef/"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [kit + "sky130_fd_sc_hd.tlef", kit + "sky130_fd_sc_hd_merged.lef"] + sorted(
    os.path.join(os.path.abspath(views), name) for name in os.listdir(views) if name.endswith(".lef"))
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_obstructions = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 800)

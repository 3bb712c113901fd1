# Routed layout picture (klayout -zz -r scripts/layout_image.py -rd layout=GDS -rd image=PNG)
import pya

view = pya.LayoutView()
view.load_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 900, 760)

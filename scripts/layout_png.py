"""Draws a placed or routed DEF as a small PNG with KLayout's LEF/DEF reader.

Usage: klayout -zz -r scripts/layout_png.py -rd layout=X.def -rd lefs=A.lef,B.lef -rd out=X.png [-rd width=800]
"""
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [path for path in lefs.split(",") if path]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
pixels = int(globals().get("width", "800"))
view.save_image(out, pixels, int(pixels * 0.85))
print("wrote", out)

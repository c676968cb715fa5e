import os

import pya

# LAYOUT
platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# VISIBLE LAYERS
# The signal layers M3 to M5 and the macros' outlines show the floorplan and its wiring. Cell
# outlines, fill and the denser layers are noise at this scale.
shown = os.environ.get("PICTURE_LAYERS", "M3 M4 M5").split()
layer = view.begin_layers()
while not layer.at_end():
    source = layer.current().source
    name = source.split("/")[0].split(" ")[0]
    layer.current().visible = name in shown or ("OUTLINE" in source and os.environ.get("PICTURE_OUTLINES") == "1")
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 600)

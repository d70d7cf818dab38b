import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# supply straps and cell outlines only, so the macros and the placement read
# at a small size
shown = {"TopMetal1", "TopMetal2", "OUTLINE"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source.split(" ")[0] in shown
    layers.next()

view.zoom_fit()
view.save_image(image, 900, 900)
print(f"wrote {os.path.abspath(image)}")

# ============================================================================
# gds_image.py : picture of the streamed-out layout
# ============================================================================

import klayout.db as kdb
import klayout.lay as lay

# Variables from the command line (klayout -rd): gds, layers, image.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 860)
print(f"gds_image: {image}")

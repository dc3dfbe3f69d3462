import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 900, 640)

# Layout picture

import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("IMAGE_SIZE", "1600"))
view.save_image(os.environ["IMAGE_FILE"], size, size)
print("image: wrote", os.environ["IMAGE_FILE"])

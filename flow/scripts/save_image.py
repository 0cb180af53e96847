# Picture of a DEF with its LEFs, for klayout -zz -r: IMAGE_LEFS, IMAGE_DEF,
# IMAGE_PNG, and optionally IMAGE_WIDTH and IMAGE_HEIGHT in pixels
import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", 1400)), int(os.environ.get("IMAGE_HEIGHT", 1300)))

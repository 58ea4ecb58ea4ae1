import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.produce_obstructions = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1200")), int(os.environ.get("HEIGHT", "1200")))

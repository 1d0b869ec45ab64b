# Layout picture of the placed partition: DEF from OpenROAD, drawn by KLayout
import os
import sys

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

if sys.argv[1] != "--render":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    design.writeDef(sys.argv[2])
    sys.exit(0)

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[2], sys.argv[3]
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_128x64.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 900, 1200)

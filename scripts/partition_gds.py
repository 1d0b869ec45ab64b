# GDS of the routed partition: DEF wiring with the kit's cell layouts
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, output = sys.argv[1], sys.argv[2]
top_name = "crayfish_channel"

# The technology file lists its LEF relative to the DEF's folder, which drops every via of a DEF
# read from elsewhere, so the LEFs are given by full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_128x64.lef")]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# cells from the kit's GDS, not from their LEF outlines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# The kit ships the fakeram SRAMs as LEF and Liberty only, so they stay empty cells and
# sign-off takes them as black boxes by their LEF pins.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram7_", cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
merged.write(output, stream)
print(f"wrote {output}")

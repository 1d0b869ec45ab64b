# GDS of the top from its final DEF, with the kit's cells and the routed partitions merged in
import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
partition_gds = os.environ.get("PARTITION_GDS", "")

# LEF paths are given in full, since the kit's layer file names them from the DEF's folder and a
# DEF read elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")),
    os.path.abspath("views/d2d_phy.lef"),
    os.path.abspath(os.environ.get("PARTITION_LEF", "build/partition/abstract/crayfish_channel.lef")),
]
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {definition}")

# Every cell but the top and its vias is emptied and filled from its own GDS. The PHY has no
# layout, so its cell stays empty: a black box whose pins sign-off takes from its LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}

# Partitions
# The partition's own GDS holds the kit's cells too. Those stay the kit's, and every other cell
# under the partition is copied in, renamed where the top already has a cell of that name.
complete = bool(partition_gds) and os.path.exists(partition_gds)
if complete:
    source = db.Layout()
    source.read(partition_gds)
    copied = {}

    def cell_for(source_cell):
        name = source_cell.name
        if name in kit_cells:
            return layout.cell(name).cell_index()
        if name not in copied:
            target_name = name if layout.cell(name) is None else f"{name}_crayfish_channel"
            target = layout.create_cell(target_name)
            fill(target, source_cell)
            copied[name] = target.cell_index()
        return copied[name]

    def fill(target, source_cell):
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            target.shapes(layout.layer(info)).insert(source_cell.shapes(layer))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cell_for(source.cell(instance.cell_index))
            target.insert(array)

    partition = layout.cell("crayfish_channel")
    fill(partition, source.cell("crayfish_channel"))
    print(f"gds: crayfish_channel from {partition_gds}, {len(copied)} cells of its own")
else:
    print(f"gds: no partition GDS at '{partition_gds}', the assembly is incomplete")

# Cells that come empty from the partition's GDS (the kit's SRAM stubs) stay as they are there.
from_partition = {layout.cell(index).name for index in copied.values()} if complete else set()
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name != "d2d_phy" and cell.name not in from_partition
               and not cell.name.upper().startswith("VIA"))
if empty:
    print(f"gds: cells without layout: {' '.join(empty[:10])}")
    if complete:
        sys.exit(1)

# The kit's GDS brings every cell of the library, so cells that nothing places are pruned and
# the design's own cell stays the only top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(output)
print(f"gds: wrote {output}")

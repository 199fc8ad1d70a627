import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
level = os.environ["LEVEL"]
blocks = os.environ.get("BLOCK_GDS", "").split()

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
lef_files += [os.path.join(os.path.dirname(block), os.path.basename(os.path.dirname(block)) + ".lef") for block in blocks]
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
] + blocks

missing = [path for path in lef_files + cell_layouts if not os.path.exists(path)]
if missing:
    sys.exit("missing " + " ".join(missing))

# the DEF's cells stay empty and are filled from the layouts of the cells, SRAMs and partitions
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_resolution_mode = 2
config.dbu = 0.001
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

for path in cell_layouts:
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, merge)

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(set(empty))[:20]))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(os.environ["GDS"])
print(f"{level}: wrote {os.environ['GDS']}")

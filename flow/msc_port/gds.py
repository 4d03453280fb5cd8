# ============================================================================
# gds.py  Partition GDS from the final DEF and the cell layouts
# ============================================================================

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = in_def  # noqa: F821 (klayout -rd in_def=FILE)
gds_path = out_gds  # noqa: F821 (klayout -rd out_gds=FILE)
design = design_name  # noqa: F821 (klayout -rd design_name=NAME)

# The technology file's LEF paths count from the DEF's folder, which would
# drop every via from a DEF written elsewhere. They are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# Cells come from the kit's layouts, so their LEF abstracts are emptied first
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds")))
cell_layouts = [path for path in cell_layouts if "SRAM" not in path]
for path in cell_layouts:
    layout.read(path)

# Top cell and what it places, nothing else
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"empty cell {name}")
for name in orphans:
    print(f"orphan cell {name}")

result.write(gds_path)
print(f"gds {gds_path}: {sum(1 for _ in result.each_cell())} cells, from {len(cell_layouts)} cell libraries")
sys.exit(1 if empty or orphans else 0)

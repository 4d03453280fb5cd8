# ============================================================================
# stream.py  Top GDS from the final DEF with cell and partition layouts
# ============================================================================

import glob
import os
import re
import sys

import pya

# Run as: klayout -zz -rd def_file=F -rd out_file=F -rd lef_files="..."
#   -rd gds_files="..." -rd block_gds="NAME=FILE ..." -rd allow_empty=REGEX -r stream.py
def_file = def_file  # noqa: F821 (set by klayout -rd)
out_file = out_file  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
block_gds = dict(item.split("=", 1) for item in block_gds.split())  # noqa: F821
allow_empty = re.compile(allow_empty)  # noqa: F821
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF paths are given whole, because the platform's technology file
# names them relative to the DEF, which loses the vias of a DEF read from
# another folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {def_file} read, top cell {top.name}, dbu {layout.dbu}")

# Cells from the LEFs are emptied here and filled from the layouts below,
# except the vias, which the DEF itself defines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Standard cells and SRAMs
# ----------------------------------------------------------------------------

# The SRAM layouts are taken from the platform when it has them.
sram_files = sorted(glob.glob(os.path.join(platform, "gds", "fake*.gds")))
for path in gds_files + sram_files:
    layout.read(path)
    print(f"stream: {path} merged")

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# A block's layout is read on its own and copied under its cell, so that
# its vias and cells can never merge with the top's of the same name.
for name, path in block_gds.items():
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        print(f"stream: {path} has dbu {source.dbu}, the top {layout.dbu}, so copy_tree scales it")
    target = layout.cell(name)
    if target is None:
        sys.exit(f"stream: no cell {name} in the DEF")
    target.copy_tree(source.cell(name))
    print(f"stream: {path} copied under {name}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"stream: {out_file} written, {errors} errors")
sys.exit(1 if errors else 0)

# ============================================================================
# stream.py                GDS from the final DEF with KLayout
# ============================================================================

import os
import re
import sys

import pya

# design_def and out_gds come from klayout -rd.
design = os.environ["DESIGN"]

# ----------------------------------------------------------------------------
# Technology and LEF
# ----------------------------------------------------------------------------

# The platform's layer map comes from its .lyt. Its LEF paths are relative
# to the DEF's folder, so the LEF list is given here in full, or the vias
# would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every placed master keeps its name and takes its layout from the kit's
# GDS, so cells stay instances. The via cells that the DEF reader made are
# kept as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The SRAM macros have no layout in the kit and stay empty black boxes.
allowed = re.compile("|".join(os.environ["GDS_ALLOW_EMPTY"].split()))
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout (allowed)")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
for cell in final.top_cells():
    if cell.name != design:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

final.write(out_gds)
print(f"stream: {out_gds} written, {errors} errors")
sys.exit(1 if errors else 0)

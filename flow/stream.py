# DEF to GDS: the routed design over the kit's cell, pad and SRAM layouts.
# klayout -zz -r flow/stream.py -rd def_file=... -rd out_file=... -rd design=...
#   -rd tech_file=... -rd map_file=... -rd lef_files="..." -rd gds_files="..."
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from the kit's layouts, not from their LEF abstracts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# The top and what it uses, with no empty cell left behind
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") and cell.name != design:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
final.write(out_file)
print(f"[INFO] wrote {out_file}")
sys.exit(1 if errors else 0)

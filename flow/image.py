# Picture of a placed or routed DEF: every instance drawn as its outline, with
# macros, pads and standard cells in their own colours
# klayout -zz -r flow/image.py -rd def_file=... -rd lef_files="..." -rd gds_files="..." -rd out_file=...
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = gds_files.split()
options.lefdef_config.macro_resolution_mode = 2

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

groups = {"cells": (1001, 0x4878c8), "macros": (1002, 0xc8a040), "pads": (1003, 0x70a070)}
shapes = {}
for name, (number, colour) in groups.items():
    shapes[name] = top.shapes(layout.layer(pya.LayerInfo(number, 0)))
for inst in top.each_inst():
    cell = inst.cell.name
    if cell.startswith("RM_IHPSG13"):
        group = "macros"
    elif cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or cell.startswith("bondpad"):
        group = "pads"
    elif cell.startswith("sg13g2_") and not cell.startswith("sg13g2_Filler"):
        group = "cells"
    else:
        continue
    shapes[group].insert(inst.bbox())

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()
for name, (number, colour) in groups.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(out_file, 1600, 1600)
print(f"[INFO] wrote {out_file}")

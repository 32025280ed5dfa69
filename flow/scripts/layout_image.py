import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
# Optional: a file of cells (name, master and box in um, one a line) to mark and zoom to.
marked_path = sys.argv[3] if len(sys.argv) > 3 else None
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# VIEWS
lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
]
for sram in ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
             "RM_IHPSG13_2P_1024x32_c2_bm_bist"):
    lef_files.append(f"{kit}/sg13g2_sram/lef/{sram}.lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = True

# RENDER
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
layout = view.cellview(0).layout()
for properties in view.each_layer():
    name = properties.source
    properties.visible = not any(key in name for key in ("Metal1 ", "Metal1.", "VIA", "Via", "Cont"))
    if "OUTLINE" in name:
        properties.frame_color = 0x202020
        properties.fill_color = 0xb0b0b0
        properties.dither_pattern = 5
    elif "PLACEMENT_BLK" in name:
        properties.frame_color = 0xd04040
        properties.fill_color = 0xd04040
        properties.dither_pattern = 9
view.zoom_fit()

# MARKED CELLS
if marked_path:
    top = layout.top_cell()
    marked = layout.layer(db.LayerInfo(1000, 0, "MARKED"))
    area = db.DBox()
    with open(marked_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6:
                box = db.DBox(*(float(value) for value in fields[2:]))
                top.shapes(marked).insert(box)
                area += box
    if area.empty():
        sys.exit(f"no cell to mark in {marked_path}")
    view.add_missing_layers()
    for properties in view.each_layer():
        if "MARKED" in properties.source:
            properties.frame_color = 0xe00000
            properties.fill_color = 0xff3030
            properties.dither_pattern = 0
    view.zoom_box(area.enlarged(40.0, 40.0))
view.save_image(png_path, 1600, 1600)

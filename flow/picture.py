import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "lef/sky130_fd_sc_hd.tlef", platform + "lef/sky130_fd_sc_hd_merged.lef"] + [
    kit + name for name in sorted(os.listdir(kit)) if name.startswith("sky130_sram")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
layout = db.Layout()
layout.read(definition, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# cell outlines, sram obstructions, placement blockages and the met5 straps
shown = {(11, 3): ("#e0b080", 0), (14, 0): ("#60c060", 0), (236, 0): ("#2040a0", 1), (13, 0): ("#a0a0a0", 1)}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) in shown:
        colour, pattern = shown[(info.layer, info.datatype)]
        props = lay.LayerProperties()
        props.source_layer = info.layer
        props.source_datatype = info.datatype
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1300)

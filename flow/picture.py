import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
congestion = sys.argv[3] if len(sys.argv) > 3 else None
kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "lef/sky130_fd_sc_hd.tlef", platform + "lef/sky130_fd_sc_hd_merged.lef"] + [
    kit + name for name in sorted(os.listdir(kit)) if name.startswith("sky130_sram")]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
layout = db.Layout()
layout.read(definition, options)
layout.top_cell().shapes(layout.layer(236, 0)).clear()

# overflowing gcells of a global route, one box each
if congestion:
    top = layout.top_cell()
    marks = layout.layer(900, 0)
    with open(congestion) as report:
        text = report.read()
    for lower, upper in re.findall(r"bbox = \(([^)]*)\) - \(([^)]*)\)", text):
        x0, y0 = (float(value) for value in lower.split(","))
        x1, y1 = (float(value) for value in upper.split(","))
        top.shapes(marks).insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# cell outlines, met5 straps, blockages, sram obstructions and overflow marks, each drawn over the last
shown = [((236, 0), "#3060c0", 0, 0), ((13, 0), "#a0a0a0", 1, 1), ((14, 0), "#60c060", 0, 1),
         ((11, 3), "#e0b080", 0, 1), ((900, 0), "#e02020", 0, 0)]
indexes = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
for key, colour, pattern, frame in shown:
    if key not in indexes:
        continue
    props = lay.LayerProperties()
    props.source_layer, props.source_datatype = key
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16) if frame else props.fill_color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1300)

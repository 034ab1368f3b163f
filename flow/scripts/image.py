# ==============================================================================
# image.py - placement picture of a level from its DEF
# ==============================================================================

import os
import pya

platform = os.environ["PLATFORM_DIR"]
vts      = [vt.replace("VT", "") for vt in os.environ["ASAP7_USE_VT"].split()]

# LEF and DEF reading
options = pya.LoadLayoutOptions()
lefdef  = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vts]
    + os.environ["IMAGE_LEFS"].split()
)
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer    = "OUTLINE (235/0)"
lefdef.produce_obstructions  = True
lefdef.obstructions_suffix   = ".OBS"
lefdef.obstructions_datatype = 3
lefdef.produce_routing       = os.environ.get("IMAGE_ROUTING") == "1"
lefdef.produce_special_routing = False
lefdef.produce_labels        = False
lefdef.produce_pins          = True

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Layers shown
# Signal wires on M4 to M7 in pale colours when drawn, cell outlines as frames, the
# macros' M4 obstruction filled, signal pins red.
layout = view.cellview(0).layout()
styles = {
    "M4":      (0xe8c8c0, 0xe8c8c0, 1),
    "M5":      (0xd0e8e8, 0xd0e8e8, 1),
    "M6":      (0xe8e0b0, 0xe8e0b0, 1),
    "M7":      (0xd8c0e0, 0xd8c0e0, 1),
    "OUTLINE": (0x2b5797, 0x2b5797, 1),
    "M4.OBS":  (0xe0a040, 0x906010, 0),
    "M4.PIN":  (0xd02020, 0xd02020, 0),
    "M5.PIN":  (0xd02020, 0xd02020, 0),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    fill, frame, pattern = styles[info.name]
    properties = pya.LayerPropertiesNode()
    properties.source         = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color     = fill
    properties.frame_color    = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

box    = layout.top_cell().dbbox()
width  = 900
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.environ["IMAGE_PNG"], width, height)

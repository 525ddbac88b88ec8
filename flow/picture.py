import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# layout from the DEF, with cells and SRAMs as their LEF abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
lefdef.produce_cell_outlines = True
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
options.lefdef_config = lefdef

view = pya.LayoutView(True)
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()

# filler cells would cover the free rows
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill")]:
    layout.delete_cell(cell.cell_index())

# layers: cells, SRAMs, keep-outs, straps, stripes and ports
shown = [
    ("OUTLINE", 0x4a78b5, 0x2c5282, 0),
    ("Metal1.OBS", 0xb0b0b0, 0x707070, 0),
    ("PLACEMENT_BLK", 0xf2a33a, 0xf2a33a, 5),
    ("Metal5", 0x3c9a4a, 0x3c9a4a, 0),
    ("TopMetal1", 0xe8a09a, 0xe8a09a, 2),
    ("Metal2.PIN", 0x000000, 0x000000, 0),
    ("Metal3.PIN", 0x000000, 0x000000, 0),
]
view.clear_layers()
for name, fill, frame, dither in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.transparent = name in ("Metal5", "TopMetal1")
            if name == "OUTLINE":
                # cells only, not the die outline in the top cell
                node.set_lower_hier_level(1, False)
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

# image
width = 3200
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width()) + 60
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")

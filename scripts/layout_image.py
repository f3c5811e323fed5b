"""Layout picture of a level's final GDS for the README and the run records

Usage: python3 layout_image.py GDS PNG WIDTH_PX
M1 is drawn through the whole hierarchy, so that a top shows its merged
slices and every standard cell. The register files have no layout of their
own and stay blank.
"""

import sys

import klayout.lay as lay

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(source, False)
layout = view.cellview(index).layout()
if len(layout.top_cells()) != 1:
    sys.exit(f"{source}: {len(layout.top_cells())} top cells, not one")

# At this scale any routing layer would hide the placement, so only the
# cells' M1 (GDS layer 19) is drawn
found = {(info.layer, info.datatype) for info in layout.layer_infos()}
if (19, 0) not in found:
    sys.exit(f"{source}: no M1 shapes, so no cells to draw")
view.clear_layers()
props = lay.LayerPropertiesNode()
props.source = f"19/0@{index + 1}"
props.fill_color = 0x3868c0
props.frame_color = 0x3868c0
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cells()[0].dbbox()
height = round(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"{target}: {width} x {height} px of {layout.top_cells()[0].name}, {box.width():.1f} x {box.height():.1f} um")

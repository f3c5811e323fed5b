"""Layout picture of a level's final GDS for the README and the run records

Usage: python3 layout_image.py GDS PNG WIDTH_PX
M1 to M5 are drawn through the whole hierarchy, so that a top shows its
merged slices and the spine's cells. The register files have no layout of
their own and show only the wires over them.
"""

import sys

import klayout.lay as lay


def fail(message):
    sys.exit(f"layout_image: {message}")


source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(source, False)
layout = view.cellview(index).layout()
if len(layout.top_cells()) != 1:
    fail(f"{source}: {len(layout.top_cells())} top cells, not one")

# Cells pale on M1, then M2 to M5 over them. M6 to M9 carry mostly the power
# straps, which would cover the rest.
found = {(info.layer, info.datatype) for info in layout.layer_infos()}
if (19, 0) not in found:
    fail(f"{source}: no M1 shapes, so no cells to draw")
view.clear_layers()
for layer, colour in [(19, 0xd0d6e0), (20, 0x50a050), (30, 0xc04848), (40, 0xd0a030), (50, 0x8050c0)]:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cells()[0].dbbox()
height = round(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"{target}: {width} x {height} px of {layout.top_cells()[0].name}, {box.width():.1f} x {box.height():.1f} um")

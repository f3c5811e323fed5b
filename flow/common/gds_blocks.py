# Hardened blocks into a level's GDS
# klayout -zz -rd gds=LEVEL.gds -rd blocks="BLOCK.gds ..." -r flow/common/gds_blocks.py
#
# The level's GDS comes from the DEF with the kit's cells and each block's cell
# left empty. A block's GDS holds its own copies of the kit's cells and of the
# vias that its DEF named, so it is read with OverwriteCell: read with the
# default, their shapes would be added to the level's copies a second time,
# and a via of the same name with another enclosure would bend the block's
# straps. A cell that the block draws otherwise is listed, since the level's
# own instances of it take the block's drawing.

import pya


# klayout ends with status 0 on sys.exit with a message, so errors are raised
def fail(message):
    raise RuntimeError(f"gds_blocks: {message}")


def drawing(owner, cell):
    shapes = []
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        shapes += [(info.layer, info.datatype, str(shape.dbbox())) for shape in cell.shapes(index).each()]
    return sorted(shapes), sorted((owner.cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in cell.each_inst())


layout = pya.Layout()
layout.read(gds)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{gds} has {len(top_cells)} top cells")
top_name = top_cells[0].name

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block_gds in blocks.split():
    block = pya.Layout()
    block.read(block_gds)
    if len(block.top_cells()) != 1:
        fail(f"{block_gds} has {len(block.top_cells())} top cells")
    name = block.top_cell().name
    cell = layout.cell(name)
    if cell is None or not cell.is_empty():
        fail(f"{gds} has no empty cell {name} to take {block_gds}")
    for shared in block.each_cell():
        if shared.name != name and layout.cell(shared.name) is not None \
                and drawing(block, shared) != drawing(layout, layout.cell(shared.name)):
            print(f"gds_blocks: {shared.name} is drawn otherwise in {block_gds} and takes that drawing")
    layout.read(block_gds, options)
    if layout.cell(name).is_empty():
        fail(f"{name} is still empty after reading {block_gds}")
    print(f"gds_blocks: {name} from {block_gds}")

if [cell.name for cell in layout.top_cells()] != [top_name]:
    fail(f"top cells after the merge: {[cell.name for cell in layout.top_cells()]}")
layout.write(gds)

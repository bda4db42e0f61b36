# ==========================================================================
# unify_cells.py -- one copy of each layout cell in the merged GDS
# ==========================================================================

import klayout.db as db

# Values given on the command line with -rd: gds_in, gds_out

# The merge renames a cell that two layouts both bring (NAME$1), as the SRAM
# generator's inner cells come with the partition's SRAMs and again with the
# top's. The DRC deck knows the kit's SRAM cells by name, so each renamed
# copy whose drawing equals the original on every layer, labels included,
# is replaced by the original. A copy that differs stays, and is reported.
layout = db.Layout()
layout.read(gds_in)
layers = list(layout.layer_indexes())


def drawing(cell):
    shapes = {}
    for layer in layers:
        region = db.Region(cell.begin_shapes_rec(layer))
        texts = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(layer)).each())
        shapes[layer] = (region, texts)
    return shapes


def same_drawing(first, second):
    for layer in layers:
        region_a, texts_a = first[layer]
        region_b, texts_b = second[layer]
        if texts_a != texts_b or not (region_a ^ region_b).is_empty():
            return False
    return True


# Children before parents, so that a parent's copies compare equal once their
# children are unified.
order = list(layout.each_cell_bottom_up())

unified = 0
differing = []
for index in order:
    if not layout.is_valid_cell_index(index):
        continue
    cell = layout.cell(index)
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None:
        continue
    if not same_drawing(drawing(cell), drawing(original)):
        differing.append(cell.name)
        continue
    for parent in list(cell.each_parent_inst()):
        parent.inst().cell_index = original.cell_index()
    layout.prune_cell(index, -1)
    unified += 1

layout.write(gds_out)
print(f"unify_cells: {unified} copies replaced by their originals, {len(differing)} differ: {differing[:10]}")
if differing:
    raise SystemExit(1)

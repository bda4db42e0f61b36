#!/usr/bin/env python3
# ==========================================================================
# gds_layers.py -- mask layers that differ between two GDS files
# ==========================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    """GDS layer and datatype to the kit's layer name, from its stream map."""
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not all(re.fullmatch(r"\d+", word) for word in words[2:]):
            continue
        names.setdefault((int(words[2]), int(words[3])), words[0])
    if not names:
        raise ValueError(f"{path} maps no layer")
    return names


def cell_digest(layout, cell):
    """Shapes and instances of one cell, in a fixed order."""
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        lines += [f"{info.layer}/{info.datatype} {text}" for text in shapes]
    lines += sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst())
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS before the change")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--map", required=True, help="kit's stream layer map, for names")
    args = parser.parse_args()

    names = layer_names(args.map)
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"GDS LAYERS FAIL: no cell {args.top} in {path}")
            return 1
        layouts.append(layout)
    start, final = layouts

    # Cells other than the top, by name and content
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.name != args.top}
    final_cells = {cell.name: cell for cell in final.each_cell() if cell.name != args.top}
    changed_cells = sorted(name for name in set(start_cells) | set(final_cells)
                           if name not in start_cells or name not in final_cells
                           or cell_digest(start, start_cells[name]) != cell_digest(final, final_cells[name]))
    print(f"cells below the top: {len(start_cells)} and {len(final_cells)}, {len(changed_cells)} differ"
          + (f": {', '.join(changed_cells[:10])}" if changed_cells else ""))

    # Placements in the top
    def placements(layout):
        return Counter(f"{layout.cell(inst.cell_index).name} {inst.trans}"
                       for inst in layout.cell(args.top).each_inst())

    # A via of the routing is a cell of its own, placed in the top. Its
    # change counts on the layers that it draws, and every other placement
    # must stay.
    def drawn_layers(layout, name):
        cell = layout.cell(name)
        return sorted({names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "?")
                       for index in layout.layer_indexes() if not cell.shapes(index).is_empty()})

    start_places, final_places = placements(start), placements(final)
    differ = (start_places - final_places) + (final_places - start_places)
    via_layers = Counter()
    moved = Counter()
    for text, count in differ.items():
        name = text.split()[0]
        layout = start if start.cell(name) is not None else final
        drawn = drawn_layers(layout, name)
        if drawn and all(re.fullmatch(r"Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]", layer) for layer in drawn):
            for layer in drawn:
                via_layers[layer] += count
        else:
            moved[text] = count
    print(f"placements in {args.top}: {sum(start_places.values())} and {sum(final_places.values())}; "
          f"{sum(differ.values()) - sum(moved.values())} via placements differ, {sum(moved.values())} other"
          + (f": {', '.join(list(moved)[:5])}" if moved else ""))

    # Shapes of the top cell itself, layer by layer
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    changed_layers = []
    print(f"{'layer':<14} {'gds':>7} {'start shapes':>13} {'final shapes':>13} {'xor um2':>10}")
    for layer, datatype in keys:
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            shapes = layout.cell(args.top).shapes(index)
            regions.append(db.Region(shapes))
            counts.append(shapes.size())
        difference = regions[0] ^ regions[1]
        area = difference.area() * start.dbu * start.dbu
        name = names.get((layer, datatype), "?")
        if counts[0] or counts[1]:
            mark = "  changed" if area > 0 or counts[0] != counts[1] else ""
            print(f"{name:<14} {layer:>3}/{datatype:<3} {counts[0]:>13} {counts[1]:>13} {area:>10.3f}{mark}")
        if area > 0 or counts[0] != counts[1]:
            changed_layers.append(name)

    for layer, count in sorted(via_layers.items()):
        print(f"{layer:<14} {'via':>7} {count:>13} placements of its via cells differ  changed")
        if layer not in changed_layers:
            changed_layers.append(layer)
    print(f"changed layers: {', '.join(changed_layers) if changed_layers else 'none'}")
    base = [name for name in changed_layers if not re.fullmatch(r"(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])", name)]
    if changed_cells or sum(moved.values()) or base:
        print("GDS LAYERS: the change reaches cells, placements or base layers")
        return 1
    print("GDS LAYERS: metal and via layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())

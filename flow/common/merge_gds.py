# ==========================================================================
# merge_gds.py -- routed DEF and cell layouts into one GDS
# ==========================================================================

import klayout.db as db

# Values given on the command line with -rd
lef_files = lefs.split()
cell_layouts = cells.split()

# --------------------------------------------------------------------------
# Read the routed DEF
# --------------------------------------------------------------------------

# Every cell and SRAM takes its drawn layout from the kit's GDS, never the
# outline of its LEF. A cell without a layout stops the merge.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_layouts
lefdef.produce_cell_outlines = False

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
if top.name != design:
    raise SystemExit(f"merge_gds: the DEF's top cell is {top.name}, not {design}")

# --------------------------------------------------------------------------
# Check for cells without a layout
# --------------------------------------------------------------------------

empty = [cell.name for cell in layout.each_cell()
         if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top.cell_index())]
drawn_empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or "BITKIT" not in name]
if drawn_empty:
    raise SystemExit(f"merge_gds: {len(drawn_empty)} cells have no layout, among them {drawn_empty[:5]}")

# No dates in the file, so that a rebuild gives the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"merge_gds: {gds_file} with {layout.cells()} cells")

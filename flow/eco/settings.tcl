# ==========================================================================
# settings.tcl -- odell_bis ECO folders, start views and names
# ==========================================================================

# --------------------------------------------------------------------------
# Folders
# --------------------------------------------------------------------------

set eco_dir     $build_dir/eco
set eco_reports $eco_dir/reports
file mkdir $eco_reports

# The start is release 1.0's routed top, rebuilt in a folder of its own.
set start_build build/release-1.0/src/build
set start_db    $start_build/$design/6_1_final.odb

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

# The patched top is timed and merged with the current partition views, so
# these must equal the ones that the start was built with, byte for byte.
set start_views {
  abstract/bis_view.lef
  abstract/bis_view_slow.lib
  abstract/bis_view_typ.lib
  abstract/bis_view_fast.lib
  final/bis_view.gds
}

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

set eco_fill_prefix ECO_FILLER_

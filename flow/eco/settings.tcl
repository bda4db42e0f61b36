# ==========================================================================
# settings.tcl -- odell_bis ECO folders, start views and names
# ==========================================================================

# --------------------------------------------------------------------------
# Folders
# --------------------------------------------------------------------------

set eco_dir     $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports

# The start's routed top folder lies beside its partition's folder.
set start_top   $::env(ECO_START)
set start_build [file dirname $start_top]
set start_db    $start_top/6_1_final.odb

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

# --------------------------------------------------------------------------
# Kind of patch
# --------------------------------------------------------------------------

# A plan on spare cells changes metal and vias alone, so no stage may add,
# remove or move a cell.
set eco_metal_only 0
if {[file exists $eco_dir/eco_3_plan.txt]} {
  set plan_channel [open $eco_dir/eco_3_plan.txt]
  set eco_metal_only [regexp -line {^metal_only$} [read $plan_channel]]
  close $plan_channel
}

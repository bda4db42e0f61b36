# ==========================================================================
# picture.tcl -- odell_bis placement picture from the DEF
# ==========================================================================

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/3_3_place.def

save_image -width 2400 $build_dir/reports/odell_bis_place.png

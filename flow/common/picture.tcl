# ==========================================================================
# picture.tcl -- layout picture of a placed level
# ==========================================================================

source $::env(FLOW_CONFIG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)

save_image -width $picture_width $::env(PICTURE_OUT)

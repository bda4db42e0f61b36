# ==========================================================================
# global_place.tcl -- odell_bis timing-driven global placement
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/2_3_pdn.odb
read_liberty $view_lib(slow)
source flow/common/load.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The net from a synchronizer's first stage to its second may carry a
# metastable level, so no repair puts a buffer on it.
set sync_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $sync_first_stage [$inst getName]]} continue
  [[$inst findITerm Q] getNet] setDoNotTouch 1
  incr sync_nets
}
puts "Placement: $sync_nets synchronizer nets kept free of buffers"

# The south strip under the partitions holds the camera port buffers alone.
# Cells placed there would reach the band only across a partition, so the
# strip is closed to placement until the port buffers stand.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $view_design} continue
  [$inst getBBox] yMin
}]]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $partition_bottom

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

write_db $build_dir/3_1_gpl.odb

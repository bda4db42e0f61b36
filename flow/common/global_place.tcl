# ==========================================================================
# global_place.tcl -- timing-driven global placement
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/2_3_pdn.odb
source flow/common/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The net from a synchronizer's first stage to its second must carry no cell,
# so no repair of this or a later stage may buffer it.
set sync_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $sync_first_stage [$inst getName]]} continue
  [[$inst findITerm Q] getNet] setDoNotTouch 1
  incr sync_nets
}
puts "Placement: $sync_nets synchronizer nets kept free of buffers"

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

write_db $build_dir/3_1_gpl.odb

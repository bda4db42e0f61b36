# ==========================================================================
# abstract.tcl -- block views of a routed level for its parent
# ==========================================================================

# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top. The
# constraints are read without port drivers, which the top times itself.
source $::env(FLOW_CONFIG)
set corner           $::env(ABSTRACT_CORNER)
set abstract_views   1
set clock_tree_built 1
set stage_in         $build_dir/final/$design.odb
source flow/common/load.tcl

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_spef $build_dir/final/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}

# ==========================================================================
# modes.tcl -- further timing modes at every corner of a session
# ==========================================================================

# Each mode gets a scene at every corner that the session has read, so that
# repair sees the scan shift paths beside the functional ones. The scenes
# come before the constraints, which measure the tree's mean arrival in them.
foreach {mode files} $modes {
  set_mode $mode
  foreach timing_corner $corners {
    set libraries [list $cell_lib($timing_corner)]
    foreach master $macro_libs {
      lappend libraries $sram_dir/lib/${master}_$sram_corner($timing_corner).lib
    }
    define_scene ${mode}_$timing_corner -mode $mode -liberty $libraries
  }
  foreach sdc $files {
    read_sdc $sdc
  }
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set_mode $main_mode

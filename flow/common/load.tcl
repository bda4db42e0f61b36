# ==========================================================================
# load.tcl -- read libraries, the stage input and constraints
# ==========================================================================

if {![info exists corner]} {
  set corner slow
}
if {![info exists corners]} {
  set corners [list $corner]
}
set_thread_count $threads
source $::env(PNR_HOOKS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# A stage that repairs hold reads the slow and the fast corner together.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach timing_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $timing_corner] : {}}]
  read_liberty {*}$corner_option $cell_lib($timing_corner)
  foreach master $macro_libs {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_$sram_corner($timing_corner).lib
  }
}
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
} else {
  read_verilog $stage_in
  link_design $design
}

# Behind a built tree the port budgets count from the mean clock arrival, so
# the constraints must know of the tree before they are read.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
if {[info exists modes]} {
  set_mode $main_mode
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists modes]} {
  source flow/common/modes.tcl
}

# --------------------------------------------------------------------------
# Wire estimates
# --------------------------------------------------------------------------

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_rc 0]  -capacitance [lindex $clock_rc 1]

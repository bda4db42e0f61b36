# ==========================================================================
# load.tcl -- read libraries, the stage input and constraints
# ==========================================================================

if {![info exists corner]} {
  set corner slow
}
set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

read_liberty $cell_lib($corner)
foreach master $macro_libs {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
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

foreach sdc $sdc_files {
  read_sdc $sdc
}

# --------------------------------------------------------------------------
# Wire estimates
# --------------------------------------------------------------------------

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_rc 0]  -capacitance [lindex $clock_rc 1]

# ==========================================================================
# estimate_parasitics.tcl -- netlist and placement parasitics from a DEF
# ==========================================================================

source $::env(FLOW_CONFIG)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(slow)
foreach master $macro_libs {
  read_liberty $sram_dir/lib/${master}_$sram_corner(slow).lib
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Net names apart from instance names
# --------------------------------------------------------------------------

# A SPEF reader takes NAME:NODE as a pin when NAME is also an instance, so
# the inner nodes of such a net are lost. Those nets are renamed here, and
# the netlist is written from the same database, so both files agree.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "Estimate: $renamed nets renamed apart from instances"

# --------------------------------------------------------------------------
# Wire estimates
# --------------------------------------------------------------------------

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [lindex $signal_rc 1]
set_wire_rc -clock  -resistance [lindex $clock_rc 0]  -capacitance [lindex $clock_rc 1]

write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)

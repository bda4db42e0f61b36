# ==========================================================================
# finish.tcl -- odell_bis final views, extraction and timing
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/5_2_route.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set final_dir $build_dir/final
file mkdir $final_dir

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# A net named like an instance makes the written netlist unreadable, since
# Verilog keeps both in one name space.
set inst_names [lsort [lmap inst [$block getInsts] { $inst getName }]]
set clashes [lmap net [$block getNets] {
  if {[lsearch -exact -sorted $inst_names [$net getName]] < 0} continue
  $net getName
}]
if {[llength $clashes]} {
  error "Final: [llength $clashes] nets share a name with an instance: [lrange $clashes 0 9]"
}

# An unescaped bracket in an instance name reads as a bus bit in the
# parasitics, which then miss that instance's pins.
set bracketed [lsearch -all -inline -regexp $inst_names {(^|[^\\])\[}]
if {[llength $bracketed]} {
  error "Final: [llength $bracketed] instance names hold a bus bracket: [lrange $bracketed 0 9]"
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's
# patches from the database.
check_placement
write_db      $build_dir/6_1_final.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

# The kit's rules are nominal. Each corner's copy of the parasitics scales
# capacitance by corner_capacitance through its unit line.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design.spef

set spef_channel [open $final_dir/$design.spef]
set spef_text [read $spef_channel]
close $spef_channel
foreach corner {slow fast} {
  set spef_channel [open $final_dir/${design}_$corner.spef w]
  puts -nonewline $spef_channel [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
  close $spef_channel
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $final_dir/${design}_$corner.spef
  }
}

set report_stage 6_1_final
source flow/top/report.tcl

# Slew, load and fanout limits hold on the extracted wires, as sign-off
# judges them.
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set over [regexp -all {VIOLATED} $limits]
if {$over} {
  puts $limits
  error "Final: $over pins break a slew, load or fanout limit after extraction"
}

# --------------------------------------------------------------------------
# Cell count
# --------------------------------------------------------------------------

# Counted as the sign-off figure placed_cells counts them: no fill, tap or
# decap cells.
set cells      0
set macros     0
set fill       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $fill_cells} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set count_file [open $build_dir/reports/6_1_final_cells.txt w]
puts $count_file [format "placed_cells %d" [expr {$cells + $macros}]]
puts $count_file [format "standard_cells %d" $cells]
puts $count_file [format "fill_cells %d" $fill]
puts $count_file [format "macros %d" $macros]
puts $count_file [format "cell_area_um2 %.1f" $cell_area]
puts $count_file [format "macro_area_um2 %.1f" $macro_area]
puts $count_file [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $count_file [format "core_um %.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
close $count_file

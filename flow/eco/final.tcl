# ==========================================================================
# final.tcl -- odell_bis ECO final views, extraction and timing
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl
set stage_in         $eco_dir/eco_6_check.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set final_dir $eco_dir/final
file mkdir $final_dir

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# Verilog keeps nets and instances in one name space, and an unescaped
# bracket in an instance name reads as a bus bit in the parasitics.
set inst_names [lsort [lmap inst [$block getInsts] { $inst getName }]]
set clashes [lmap net [$block getNets] {
  if {[lsearch -exact -sorted $inst_names [$net getName]] < 0} continue
  $net getName
}]
if {[llength $clashes]} {
  error "Final: [llength $clashes] nets share a name with an instance: [lrange $clashes 0 9]"
}
set bracketed [lsearch -all -inline -regexp $inst_names {(^|[^\\])\[}]
if {[llength $bracketed]} {
  error "Final: [llength $bracketed] instance names hold a bus bracket: [lrange $bracketed 0 9]"
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
check_placement
write_db      $eco_dir/eco_7_final.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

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

# The shared report writes under build_dir, which points at the ECO folder
# while it runs.
set report_stage eco_7_final
set flow_build_dir $build_dir
set build_dir $eco_dir
source flow/top/report.tcl
set build_dir $flow_build_dir

with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set over [regexp -all {VIOLATED} $limits]
if {$over} {
  error "Final: $over pins break a slew, load or fanout limit after extraction"
}

# Worst slack into the changed register pins. The cone file's names read
# as Tcl lists, which drops their escapes, as the timer's names have none.
set changed_pins {}
set cone_channel [open $eco_dir/eco_2_cones.txt]
foreach line [split [read $cone_channel] \n] {
  if {[lindex $line 0] eq "point"} {
    lappend changed_pins "[lindex $line 2]/[lindex $line 3]"
  }
}
close $cone_channel

# A register on a spare keeps the spare's name in the layout.
if {[file exists $eco_dir/eco_3_rename.txt]} {
  set rename_channel [open $eco_dir/eco_3_rename.txt]
  foreach line [split [read $rename_channel] \n] {
    if {[llength $line] == 2} {
      lassign $line spare register
      set changed_pins [lmap pin $changed_pins {
        string map [list "$register/" "$spare/"] $pin
      }]
    }
  }
  close $rename_channel
}
set changed_file [open $eco_reports/eco_7_final_changed.txt w]
foreach {scene side} {func_slow max func_fast min shift_slow max shift_fast min} {
  set path [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $changed_pins] \
              -group_path_count 1 -sort_by_slack]
  puts $changed_file [format "%-10s %-3s worst %8.3f  %s" $scene $side [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] endpoint]]]
}
close $changed_file

# --------------------------------------------------------------------------
# Cell count
# --------------------------------------------------------------------------

# Counted as the sign-off figure placed_cells counts them: no fill cells.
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
set count_file [open $eco_reports/eco_7_final_cells.txt w]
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

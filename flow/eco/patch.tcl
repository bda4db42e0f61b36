# ==========================================================================
# patch.tcl -- odell_bis ECO cones into the routed netlist
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl
set stage_in         $eco_dir/eco_1_start.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "Patch: no net $name"
  }
  return $net
}

# Nets that gain or lose a pin, by name
set touched [dict create]

# --------------------------------------------------------------------------
# New cells and register inputs
# --------------------------------------------------------------------------

# Each line of the plan is a Tcl list: net NAME, cell NAME MASTER {PIN NET
# ...} or connect INSTANCE PIN NET.
set plan_channel [open $eco_dir/eco_3_plan.txt]
set plan_lines [split [read $plan_channel] \n]
close $plan_channel

set added_nets  0
set added_cells 0
set old_nets    {}
set metal_only  0
foreach line $plan_lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    metal_only {
      set metal_only 1
    }
    net {
      odb::dbNet_create $block [lindex $line 1]
      dict set touched [lindex $line 1] 1
      incr added_nets
    }
    cell {
      if {$metal_only} {
        error "Patch: a metal-only plan adds a cell: $line"
      }
      lassign $line - name master_name pins
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "Patch: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
        dict set touched $net_name 1
      }
      incr added_cells
    }
    connect {
      lassign $line - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "Patch: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]

      # Spare cells and their tie nets are dont_touch, which holds only
      # while the pin is moved.
      set held [list $inst]
      if {$old_net ne "NULL"} {
        lappend held $old_net
      }
      set held [lmap object $held { if {![$object isDoNotTouch]} continue; set object }]
      foreach object $held {
        $object setDoNotTouch 0
      }
      $iterm disconnect
      $iterm connect [find_net $net_name]
      foreach object $held {
        $object setDoNotTouch 1
      }
      dict set touched $net_name 1
      if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] 1
        lappend old_nets [$old_net getName]
      }
    }
    default {
      error "Patch: unknown plan line: $line"
    }
  }
}
puts "Patch: $added_cells cells and $added_nets nets added, [llength $old_nets] pins moved"

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------

# A gate is dead once nothing but antenna diodes reads its output. It goes
# with its diodes, and the nets that fed it are looked at in turn.
# Registers and blocks stay, and only the changed cones are swept. A
# metal-only patch keeps every cell in place, dead or not, with its inputs
# still driven.
set removed_file [open $eco_reports/eco_3_removed.txt w]
set removed 0
set removed_nets 0
set queue [expr {$metal_only ? {} : $old_nets}]
while {[llength $queue]} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  set loads  0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [get_property [lindex [get_lib_cells */[$master getName]] 0] is_sequential]} continue
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]
  foreach diode $diodes {
    puts $removed_file "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
    incr removed
  }
  puts $removed_file "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  incr removed
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
close $removed_file
puts "Patch: $removed dead cells and $removed_nets nets removed"

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set touched_file [open $eco_dir/eco_3_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file [list $name]
  }
}
close $touched_file
puts "Patch: [dict size $touched] nets touched"

write_db      $eco_dir/eco_3_patch.odb
write_verilog -remove_cells $fill_cells $eco_dir/eco_3_patch.v

# ==========================================================================
# check_stage.tcl -- constraints, macros and supplies of a placed stage
# ==========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set faults {}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# The timer lists an endpoint that only a set_max_delay from an unclocked
# input reaches, such as the first stage of a synchronizer on a reset pin,
# although that bound times it. Such an endpoint passes when a path to it
# has a finite slack. The clock pin of a spare flop is tied low by design,
# so a pin on a tie cell's net passes too.
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -no_clock -verbose }
set untimed {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] in [list $tie_low_cell $tie_high_cell]} {
      set tied 1
    }
  }
  if {$tied} continue
  set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $paths] && abs([get_property [lindex $paths 0] slack]) < 1e6} continue
  lappend untimed $name
}
if {[llength $untimed]} {
  lappend faults "constraints leave [llength $untimed] endpoints untimed:\n[join [lrange $untimed 0 19] \n]"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "[expr {$open_supplies - 10}] more supply pins are unconnected"
}

# Before legalization the cells stand off their rails, so only the grid
# itself is checked then.
set grid_check [expr {[info exists cells_legal] && $cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
    lappend faults "supply net $net: $message"
  }
}

if {[llength $faults]} {
  error "Stage check failed:\n[join $faults \n]"
}
puts "Stage check: constraints, [llength $macros] macros and supplies pass"

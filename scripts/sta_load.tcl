# ==========================================================================
# sta_load.tcl -- flat design, parasitics and constraints for sta
# ==========================================================================

source flow/common/platform.tcl

set corner $::env(CHECK_CORNER)
if {![info exists cell_lib($corner)]} {
  error "Load: no corner $corner"
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_liberty $cell_lib($corner)
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

foreach netlist $::env(CHECK_NETLISTS) {
  if {![file readable $netlist]} {
    error "Load: netlist $netlist is missing"
  }
  read_verilog $netlist
}
if {![link_design $::env(CHECK_TOP)]} {
  error "Load: $::env(CHECK_TOP) does not link"
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# A built tree keeps every clock net near the library's fanout limit of 8,
# while before the tree one net reaches thousands of registers. Above this
# many pins on a register's clock net the clocks stay ideal.
set tree_fanout_limit 64
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set clock_nets [get_full_name $net] $net
}
set widest_clock_net ""
set widest_clock_pins 0
dict for {name net} $clock_nets {
  set pins [llength [get_pins -quiet -of_objects $net]]
  if {$pins > $widest_clock_pins} {
    set widest_clock_pins $pins
    set widest_clock_net $name
  }
}
set clock_tree_built [expr {$widest_clock_pins <= $tree_fanout_limit}]
if {$clock_tree_built} {
  puts "Load: clock trees built, widest clock net $widest_clock_net with $widest_clock_pins pins; clocks propagated"
} else {
  puts "NOTE: no clock tree yet ($widest_clock_net has $widest_clock_pins pins); clocks are ideal and every figure is an estimate"
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

proc read_parasitics {} {
  foreach entry $::env(CHECK_SPEF) {
    set path ""
    set spef $entry
    regexp {^([^=]+)=(.+)$} $entry -> path spef
    if {![file readable $spef]} {
      error "Load: parasitics $spef are missing"
    }
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# The port budgets follow the mean clock arrival, which needs the wires, and
# a port load counts only if it is set before the parasitics are read. The
# constraints are therefore read once ahead of the parasitics and once after
# them, and the parasitics only once, since a second read with -path adds
# each block net's wire capacitance again.
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
read_parasitics
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers whose net has loads and no parasitics; an output left open has no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Found * unannotated drivers." $line]} {
    set listing 1
    continue
  }
  if {[string match "Found *" $line]} {
    set listing [string match "Found * partially unannotated drivers." $line]
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  # An open output, such as a spare cell's, has no net to annotate.
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[string trim $::env(CHECK_SPEF)] eq ""} {
  puts "NOTE: no parasitics given; wires count as zero and every figure is an estimate"
} elseif {[llength $unannotated]} {
  error "Load: [llength $unannotated] driven nets lack parasitics, e.g. [lrange $unannotated 0 4]"
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  puts "NOTE: parasitics are estimates from placement, not extracted from routes; every figure is an estimate"
} else {
  puts "Load: every driven net has parasitics"
}

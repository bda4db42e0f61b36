# ==========================================================================
# scan_clock.tcl -- scan_clk trees of the shift mode brought in line
# ==========================================================================

# Brings the shift arrival of scan_clk at a pin to a target, within half a
# buffer, by buffers that stand before the pin and carry the given name.
# Buffers are added while the pin is early, or the last ones taken out while
# it is late, and the estimates are made anew after each change. Pins given
# as followers share the pin's net and its buffers.
proc delay_scan_clock {pin_name target location name estimate {followers {}}} {
  upvar #0 shift_clock_buffer shift_clock_buffer
  set pin     [get_pins $pin_name]
  set loads   [concat [list $pin] [get_pins $followers]]
  set arrival [clock_arrival $pin scan_clk shift_slow]
  set start   $arrival
  set step    0.1
  set delay   [expr {$arrival < $target}]
  while {$delay ? $arrival + $step / 2 < $target : $arrival - $step / 2 > $target} {
    if {$delay} {
      set buffer [insert_buffer -buffer_cell $shift_clock_buffer -load_pins $loads -location $location \
                    -buffer_name $name -net_name $name]
      set_dont_touch $buffer
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set last   [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : ""}]
      if {![string match ${name}* $last]} break
      unset_dont_touch [get_cells $last]
      remove_buffers $last
    }
    estimate_parasitics $estimate
    set now  [clock_arrival $pin scan_clk shift_slow]
    set step [expr {max(abs($now - $arrival), 0.02)}]
    set arrival $now
  }
  puts [format "Clock: %s from %.3f to %.3f ns in shift, aim %.3f ns" $pin_name $start $arrival $target]
}

# The mean shift arrival at the flops that a functional clock drives.
proc shift_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [clock_arrival $pin scan_clk shift_slow]}]
    incr count
  }
  expr {$sum / $count}
}

proc pin_location {iterm} {
  upvar #0 dbu dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# In shift the host_clk tree is about 2 ns shorter than the core_clk tree
# behind the same scan_clk net, which puts the registers of the host ports
# far from the mean arrival of the port registers. Buffers before the host
# clock mux's scan input make up the difference of the two trees' means.
proc balance_host_scan_clock {estimate} {
  upvar #0 block block
  set mux    [$block findInst u_host_clk_mux.u_mux]
  set pin    u_host_clk_mux.u_mux/A1
  set offset [expr {[shift_mean core_clk] - [shift_mean host_clk]}]
  set target [expr {[clock_arrival [get_pins $pin] scan_clk shift_slow] + $offset}]
  delay_scan_clock $pin $target [pin_location [$mux findITerm A1]] host_scan_clk_delay $estimate
}

# In shift the partitions' registers and the top's registers all take
# scan_clk, and the chain heads, chain ends and the unselected data pins
# between the levels hold only if the two sets of registers see it at about
# the same time. The partition's scan_clk pin is aimed so that scan_clk
# reaches the partition's core_clk registers at the mean shift arrival of the
# top's core_clk registers. Inside the partition scan_clk takes longer to
# those registers than core_clk does, by its mux and tree.
#
# The lockup latches behind a partition's chains take scan_clk from the net
# of the partition's scan_clk pin, behind its delay buffers, so that they
# open and close with the partition's branch of the scan clock and load the
# scan_clk port net no more.
proc balance_view_scan_clock {estimate} {
  upvar #0 block block dbu dbu view_design view_design view_insertion_file view_insertion_file \
           view_scan_offset view_scan_offset view_chains view_chains
  source $view_insertion_file
  set insertion [lindex $view_insertion(scan_clk,core_clk) 2]
  set top_mean  [shift_mean core_clk]
  set view_master [[ord::get_db] findMaster $view_design]
  set views [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $view_master} continue
    set inst
  }]
  foreach view $views {
    set name     [$view getName]
    set view_net [[$view findITerm scan_clk] getNet]
    set lockups  {}
    dict for {bit entry} $view_chains {
      if {[lindex $entry 0] ne $name} continue
      set clock_buffer [$block findInst scan_lockup_${bit}_clock]
      if {$clock_buffer eq "NULL"} {
        error "Clock: no lockup clock buffer scan_lockup_${bit}_clock behind $name"
      }
      set input [$clock_buffer findITerm A]
      if {[$input getNet] ne $view_net} {
        $input disconnect
        $input connect $view_net
      }
      lappend lockups scan_lockup_${bit}_clock/A
    }
    estimate_parasitics $estimate

    set target   [expr {$top_mean + $view_scan_offset - $insertion}]
    set box      [[$view findITerm scan_clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
    delay_scan_clock $name/scan_clk $target $location ${name}_scan_clk_delay $estimate $lockups
    set arrival [clock_arrival [get_pins $name/scan_clk] scan_clk shift_slow]
    puts [format "Clock: %s registers at %.3f ns in shift (pin %.3f + insertion %.3f), top registers at %.3f ns, difference %+.3f ns" \
            $name [expr {$arrival + $insertion}] $arrival $insertion $top_mean [expr {$arrival + $insertion - $top_mean}]]
  }
}

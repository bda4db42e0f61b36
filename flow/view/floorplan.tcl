# ==========================================================================
# floorplan.tcl -- bis_view outline, line-store SRAMs and pins
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/1_synth.v
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Area after scan replacement
# --------------------------------------------------------------------------

# Each flop is counted at the size of its scan twin, since the outline must
# hold the netlist that the scan stage makes of it.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend srams $inst
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Floorplan: cell area %.0f um2 after scan replacement, SRAM area %.0f um2" $cell_area $sram_area]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set site        [[$db findMaster sg13g2_inv_1] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set sram        [$db findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# The SRAM row, its halo and the pin corridor set the width, and the frozen
# rows the height, which the area at the starting utilization must fit.
set core_width  [expr {ceil(($sram_width + $macro_halo + $corridor_width) / $site_width) * $site_width}]
set core_asked  [expr {ceil(($cell_area + $sram_area) / $core_utilization / $core_width / $row_height) * $row_height}]
set core_height [expr {$core_rows_frozen * $row_height}]
set starting_utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "Floorplan: core height %.2f um asked, %.2f um held, starting utilization %.1f%%" \
  $core_asked $core_height [expr {100 * $starting_utilization}]]
if {$starting_utilization > $starting_utilization_max} {
  error [format "Floorplan: starting utilization %.1f%% in the frozen outline, over %.0f%%" \
    [expr {100 * $starting_utilization}] [expr {100 * $starting_utilization_max}]]
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site_name
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_urx $die_ury]

foreach {layer x_pitch y_pitch x_offset y_offset} $track_pitch {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# --------------------------------------------------------------------------
# Line-store SRAMs
# --------------------------------------------------------------------------

foreach {wrapper edge orient} $macro_place {
  set found [lmap inst $srams {
    if {![string match "*$wrapper*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] SRAMs of $sram_master match $wrapper"
  }
  set inst [lindex $found 0]
  if {$edge eq "north"} {
    set y [expr {$core_ury - $sram_height}]
  } else {
    set y $core_lly
  }
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Halos and keep-outs
# --------------------------------------------------------------------------

# Rows stop a halo short of each SRAM, and a hard blockage over the same box
# keeps the placer's density off it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set core_box [list [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
                   [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [lindex $core_box 0])}] [expr {max([$box yMin] - $halo, [lindex $core_box 1])}] \
    [expr {min([$box xMax] + $halo, [lindex $core_box 2])}] [expr {min([$box yMax] + $halo, [lindex $core_box 3])}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins stand in the corridor east of the SRAMs, centred in it, alternating
# between the two vertical layers.
set corridor_llx [expr {$core_urx - $corridor_width}]
foreach {edge patterns y} [list south $pins_south 0.0 north $pins_north $die_ury] {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
      error "Floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set span [expr {([llength $names] - 1) * $pin_pitch}]
  if {$span > $corridor_width} {
    error "Floorplan: [llength $names] $edge pins need $span um of a $corridor_width um corridor"
  }
  set x [expr {round(($corridor_llx + ($corridor_width - $span) / 2.0) / $site_width) * $site_width}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
    incr index
  }
  puts "Floorplan: [llength $names] pins on the $edge edge"
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "Floorplan: ports without a place: $unplaced"
}

write_db $build_dir/2_1_floorplan.odb

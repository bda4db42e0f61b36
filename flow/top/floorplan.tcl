# ==========================================================================
# floorplan.tcl -- odell_bis die, partitions, strip banks and pins
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/synth.v
read_liberty $view_lib(slow)
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# --------------------------------------------------------------------------
# Macros by master
# --------------------------------------------------------------------------

set view_master [$db findMaster $view_design]
set views       {}
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $view_master} {
    lappend views $inst
    continue
  }
  if {[$master isBlock]} continue
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set views [lmap name [lsort -dictionary [lmap inst $views { $inst getName }]] { $block findInst $name }]
if {[llength $views] != 4} {
  error "Floorplan: [llength $views] instances of $view_design, 4 expected"
}
puts [format "Floorplan: top cell area %.0f um2 after scan replacement" $cell_area]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set site        [[$db findMaster sg13g2_inv_1] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set view_width  [microns [$view_master getWidth]]
set view_height [microns [$view_master getHeight]]

set north_height 0.0
foreach {pattern master_name} $north_macros {
  set north_height [expr {max($north_height, [microns [[$db findMaster $master_name] getHeight]])}]
}

# Partitions step by their width plus a channel of at most channel_width.
# The band above them holds the north macros with their halo and enough rows
# for the top's cells at band_utilization.
set view_step   [snap_down [expr {$view_width + $channel_width}] $site_width]
set core_width  [snap_up [expr {3 * $view_step + $view_width}] $site_width]
set strip_rows  [snap_up $south_strip $row_height]
set logic_rows  [snap_up [expr {$cell_area / $band_utilization / $core_width}] $row_height]
set band_height [snap_up [expr {$north_height + $macro_halo + $logic_rows}] $row_height]
set band_rows   [expr {$band_height_fixed - $north_height - $macro_halo}]
set band_fill   [expr {$cell_area / ($band_rows * $core_width)}]
puts [format "Floorplan: band of %.2f um asked, %.2f um held, %.1f%% of its rows after scan replacement" \
  $band_height $band_height_fixed [expr {100 * $band_fill}]]
if {$band_fill > $band_utilization_max} {
  error [format "Floorplan: the held band would be %.1f%% full, over %.0f%%" [expr {100 * $band_fill}] \
    [expr {100 * $band_utilization_max}]]
}
set band_height $band_height_fixed
set core_height [snap_up [expr {$strip_rows + $view_height + $band_height}] $row_height]

set core_llx [snap_up $core_margin $site_width]
set core_lly [snap_up $core_margin $row_height]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_llx}]
set die_ury  [expr {$core_ury + $core_lly}]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site_name
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_urx $die_ury $core_width $core_height]
puts [format "Floorplan: south strip %.2f um, channels %.2f um, band %.2f um" \
  $strip_rows [expr {$view_step - $view_width}] $band_height]

foreach {layer x_pitch y_pitch x_offset y_offset} $track_pitch {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

set view_lly [expr {$core_lly + $strip_rows}]
set view_ury [expr {$view_lly + $view_height}]
set index 0
foreach inst $views {
  set x [expr {$core_llx + $index * $view_step}]
  place_macro -macro_name [$inst getName] -location [list $x $view_lly] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# --------------------------------------------------------------------------
# Strip banks and output FIFO
# --------------------------------------------------------------------------

# The north macros stand flush with the core's north edge, the outer two
# flush with its sides, and the same gap between neighbours.
set north_insts {}
set north_width 0.0
foreach {pattern master_name} $north_macros {
  set master [$db findMaster $master_name]
  set found [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $master || ![string match "*$pattern*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] instances of $master_name match $pattern"
  }
  lappend north_insts [lindex $found 0]
  set north_width [expr {$north_width + [microns [$master getWidth]]}]
}
set north_gap [expr {($core_width - $north_width) / ([llength $north_insts] - 1)}]
if {$north_gap < 2 * $macro_halo} {
  error [format "Floorplan: north macros leave gaps of %.2f um" $north_gap]
}

set x $core_llx
foreach inst $north_insts {
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set y [expr {$core_lly + [snap_down [expr {$core_ury - $core_lly - [microns [$master getHeight]]}] $row_height]}]
  set x_placed [snap_down $x $site_width]
  if {$inst eq [lindex $north_insts end]} {
    set x_placed [snap_down [expr {$core_urx - $width}] $site_width]
  }
  place_macro -macro_name [$inst getName] -location [list $x_placed $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $north_gap}]
}
set north_lly [tcl::mathfunc::min {*}[lmap inst $north_insts { microns [[$inst getBBox] yMin] }]]
puts [format "Floorplan: north macros %.2f um apart" $north_gap]

# --------------------------------------------------------------------------
# Halos and keep-outs
# --------------------------------------------------------------------------

# Rows stop a halo short of each macro's sides, which also empties the
# channels between partitions, and one row short of its top and bottom, so
# that no rail touches a macro. Below the north macros a hard blockage keeps
# the rest of the halo free for their pin rows. The south strip under the
# partitions keeps its other rows for the camera port buffers.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$row_height / 2}]

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $north_insts {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [$box yMax]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc place_pin_row {names edge start pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set step  [expr {$start + $index * $pitch}]
    switch $edge {
      north { set location [list $step [microns [$die yMax]]] }
      south { set location [list $step 0.0] }
      west  { set location [list 0.0 $step] }
      east  { set location [list [microns [$die xMax]] $step] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $matched]} {
      error "Floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Each camera port stands on the south edge straight under the partition pin
# that its net reaches, on that pin's layer.
set camera_ports 0
foreach inst $views {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] != [[$inst getBBox] yMin]} continue
    foreach bterm [$net getBTerms] {
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0.0] -force_to_die_boundary
      incr camera_ports
    }
  }
}
puts "Floorplan: $camera_ports camera pins under their partitions"

# Host and configuration pins stand in the gaps beside the output FIFO, the
# core clock and reset at the centre of the north edge.
set fifo_index [lsearch -exact [dict keys $north_macros] u_out_fifo]
set west_box   [[lindex $north_insts [expr {$fifo_index - 1}]] getBBox]
set fifo_box   [[lindex $north_insts $fifo_index] getBBox]
set east_box   [[lindex $north_insts [expr {$fifo_index + 1}]] getBBox]
set west_gap   [microns [expr {([$west_box xMax] + [$fifo_box xMin]) / 2}]]
set east_gap   [microns [expr {([$fifo_box xMax] + [$east_box xMin]) / 2}]]
foreach {patterns centre} [list $pins_north_west $west_gap $pins_north_centre [expr {($core_llx + $core_urx) / 2}] \
                                $pins_north_east $east_gap] {
  set names [port_names $patterns]
  set start [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
  place_pin_row $names north $start $pin_pitch $pin_layers_vertical
}

# Encoder pins on the west edge and scan pins on the east edge, centred on
# the rows of the band below the north macros. Every pin snaps to the nearest
# free track of its layer.
set band_centre [expr {($view_ury + $north_lly - $macro_halo) / 2}]
foreach {patterns edge} [list $pins_west west $pins_east east] {
  set names [port_names $patterns]
  set start [expr {$band_centre - ([llength $names] - 1) * $pin_pitch / 2}]
  place_pin_row $names $edge $start $pin_pitch $pin_layers_horizontal
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "Floorplan: ports without a place: $unplaced"
}

write_db $build_dir/2_1_floorplan.odb

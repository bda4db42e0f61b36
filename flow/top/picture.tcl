# ==========================================================================
# picture.tcl -- odell_bis layout picture with its blocks labelled
# ==========================================================================

source $::env(FLOW_CONFIG)

# Labels are drawn only by the GUI, which runs hidden.
if {![gui::enabled]} {
  error "Picture: labels need the GUI; run openroad with -gui"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(VIEW_LEF)
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Display
# --------------------------------------------------------------------------

# The power straps cover the whole die at this scale, and the built-in
# instance names are cut short, so both are hidden and the blocks get
# labels of their own.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# --------------------------------------------------------------------------
# Labels
# --------------------------------------------------------------------------

set labels {
  u_view0    u_view0                        bis_view
  u_view1    u_view1                        bis_view
  u_view2    u_view2                        bis_view
  u_view3    u_view3                        bis_view
  u_strip0   u_strip_store.u_strip0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  u_strip1   u_strip_store.u_strip1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  u_strip2   u_strip_store.u_strip2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  u_strip3   u_strip_store.u_strip3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  u_out_fifo u_out_fifo.u_ram.u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist
}

set width      $::env(PICTURE_WIDTH)
set label_size [expr {max(12, $width / 64)}]
foreach {label name master} $labels {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Picture: no instance $name in $::env(DEF_IN)"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "Picture: $name is a [[$inst getMaster] getName], not a $master"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  add_label -position [list $x $y] -anchor center -size $label_size -color black $label
}

# --------------------------------------------------------------------------
# Spare islands
# --------------------------------------------------------------------------

# Unused spare cells and their tie nets take the magenta highlight, which
# stands out best against the cells and the routing. Spares that a
# metal-only patch uses, and the nets that they drive, take the red one
# and a label.
source flow/top/spare_use.tcl
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || $name in $spare_used} continue
  select -type Inst -name $name -highlight 3
  incr spare_cells
}
select -type Net -name spare_* -highlight 3
# One label for each island that holds used spares
set used_cells 0
set used_islands {}
foreach name $spare_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  select -type Inst -name $name -highlight 4
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      select -type Net -name [[$iterm getNet] getName] -highlight 4
    }
  }
  set island [lindex [split $name _] 1]
  set box [$inst getBBox]
  dict lappend used_islands $island [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  incr used_cells
}
dict for {island places} $used_islands {
  set x 0.0
  set y 0.0
  foreach {place_x place_y} $places {
    set x [expr {$x + $place_x}]
    set y [expr {$y + $place_y}]
  }
  set count [expr {[llength $places] / 2}]
  add_label -position [list [expr {$x / $count}] [expr {$y / $count + 40}]] \
    -anchor center -size $label_size -color red "used spares"
}
puts "Picture: $spare_cells unused and $used_cells used spare cells marked"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Each clock gate and the gated clock net at its output take the yellow
# highlight, which shows the branch that each gate switches.
set gate_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  select -type Inst -name [$inst getName] -highlight 1
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    select -type Net -name [$gated getName] -highlight 1
  }
  incr gate_cells
}
puts "Picture: $gate_cells clock gates marked"

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Without an area the picture takes the shape of the hidden window. The
# image writer only warns when it cannot write, so the file is checked.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}
set picture [file normalize $::env(PICTURE_OUT)]
file delete $picture
save_image -area $area -width $width $picture
if {![file exists $picture] || [file size $picture] == 0} {
  error "Picture: $picture was not written"
}
puts "Picture: $picture, [file size $picture] bytes"

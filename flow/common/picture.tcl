# ==========================================================================
# picture.tcl -- layout picture of a placed level
# ==========================================================================

source $::env(FLOW_CONFIG)

# Highlights are drawn only by the GUI, which runs hidden.
if {![gui::enabled]} {
  error "Picture: highlights need the GUI; run openroad with -gui"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Spare islands
# --------------------------------------------------------------------------

# The spare cells and their tie nets take the magenta highlight, which
# stands out best against the routing.
set spare_cells [select -type Inst -name spare_* -highlight 3]
select -type Net -name spare_* -highlight 3
puts "Picture: $spare_cells spare cells marked"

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
set picture [file normalize $::env(PICTURE_OUT)]
file delete $picture
save_image -area $area -width $picture_width $picture
if {![file exists $picture] || [file size $picture] == 0} {
  error "Picture: $picture was not written"
}
puts "Picture: $picture, [file size $picture] bytes"

# ==========================================================================
# scan_replace.tcl -- swap flops for scan flops
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/2_1_floorplan.odb
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# This runs ahead of the power grid, since a flop swap on a built grid fails.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# --------------------------------------------------------------------------
# Flops
# --------------------------------------------------------------------------

# A twin has the pins of its flop plus SCD and SCE, so each flop is made anew
# under its own name with the same nets. SCD stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr swapped
}
puts "Scan: $swapped flops replaced"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Gates that synthesis inferred have their test enable tied low. They take
# scan_en like the root gate, so that shift reaches every flop, and the tie
# cells that are left without a load go.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test [$inst findITerm SCE]
  set net [$test getNet]
  if {$net eq $enable_net} continue
  if {$net ne "NULL"} {
    $test disconnect
  }
  $test connect $enable_net
  incr opened
}
puts "Scan: $opened inferred clock gates opened by $scan_enable_port"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tie_low_cell $tie_high_cell]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_db $build_dir/2_2_scan.odb

# ==========================================================================
# check_route.tcl -- router markers, wiring faults and antennas
# ==========================================================================

set report_dir $build_dir/reports
file mkdir $report_dir

# Router markers by the technology LEF's rules
drt::check_drc -output_file $report_dir/route_markers.rpt
set marker_channel [open $report_dir/route_markers.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $marker_channel]]
close $marker_channel

# A ring of wire within one net, as two vias that land on the same pin, is
# neither an open nor a short, so rings are counted but pass.
set wiring_text [wiring_report]
set wiring_faults [lmap line [split $wiring_text \n] {
  if {![regexp {^[A-Z][a-z ]+ \S+ } $line] || [string match "Loop *" $line]} continue
  set line
}]
set rings [regexp -all -line {^Loop } $wiring_text]

set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]

puts "Routing: $markers markers, [llength $wiring_faults] wiring faults, $rings rings within a net,\
      $antennas antenna violations"
if {$markers || [llength $wiring_faults] || $antennas} {
  error "Routing check failed\n[join [lrange $wiring_faults 0 19] \n]"
}

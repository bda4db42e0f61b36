# ==========================================================================
# check_endpoints.tcl -- untimed endpoints of a top stage
# ==========================================================================

# check_setup lists every endpoint without a clocked arrival. At the top
# that includes the forwarded strip_clk port, which sources its generated
# clock, and the pins behind asynchronous inputs, which a set_max_delay
# bounds. Every other endpoint on the list fails the stage.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set untimed {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Warning*} $name] || [string match {\[*} $name] || $name in $clock_sources} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern]]
  if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} continue
  lappend untimed $name
}

if {[llength $untimed]} {
  error "Endpoint check failed: [llength $untimed] endpoints untimed: [lrange $untimed 0 9]"
}
puts "Endpoint check: every endpoint is timed or bounded"

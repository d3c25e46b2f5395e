source $::env(FLOW_DIR)/setup.tcl
read_design

set violations [check_antennas -verbose -report_file $::env(OUT_DIR)/5_2_route.antenna.rpt]
puts "antenna violations: $violations"
if {$violations} {
  error "$violations nets break the antenna rules"
}

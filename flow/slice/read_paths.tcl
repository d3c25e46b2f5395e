source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
estimate_parasitics -placement

set out $::env(OUT_DIR)
set ends [open $out/read_ends.txt w]
set summary [open $out/read_paths.summary w]
file delete $out/read_paths.rpt

# every capture pin of each port, from that port's address flops
foreach {port from to} {
  r0 rd0_addr_d* {rd0_data*}
  r1 rd1_addr_d* {rd1_data* amount_r*}
  r2 rd2_addr_d* {st_data* st_residues*}
} {
  set starts [get_pins $from/CLK]
  set pins {}
  foreach pattern $to {
    set pins [concat $pins [get_pins $pattern/D]]
  }
  if {[llength $starts] != 7 || [llength $pins] == 0} {
    error "read port $port: [llength $starts] address flops and [llength $pins] capture pins"
  }

  set arrivals {}
  foreach pin $pins {
    set paths [find_timing_paths -from $starts -to $pin -path_delay max]
    if {[llength $paths] != 1} {
      error "read port $port: no timed path to [get_full_name $pin]"
    }
    set arrival [get_property $paths arrival]
    lappend arrivals $arrival
    puts $ends [format "%s %s %.1f %.1f" $port [get_full_name $pin] $arrival [get_property $paths slack]]
  }

  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  puts $summary [format "%s endpoints %d worst_ps %.1f median_ps %.1f mean_ps %.1f" $port $count \
    [lindex $sorted end] $median [expr {[tcl::mathop::+ {*}$arrivals] / $count}]]

  report_checks -path_delay max -from $starts -to $pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $out/read_paths.rpt
}
close $ends
close $summary

# Flat timing of the top with every slice as its own routed netlist and
# parasitics, in place of the slice's Liberty view.
source flow/top/flat_load.tcl

set name $::env(OUT_DIR)/flat.$::env(MODE).$::env(CORNER)
report_checks -path_delay max -group_path_count 10 -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $name.hold.rpt

# paths across the slice boundary, both ways
set slice_pins [get_pins -hierarchical u_slice_*/*]
set into {}
set out_of {}
foreach k {0 1 2 3 4 5 6 7} {
  lappend into {*}[get_pins u_slice_$k/* -filter "direction == input"]
  lappend out_of {*}[get_pins u_slice_$k/* -filter "direction == output"]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# worst path of each check, in full, for the judgement
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $check path"
  }
  report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {slew cap} -digits 1 > $name.$check.worst.rpt
}

set summary [open $name.summary w]
puts $summary [format "setup_wns_ps %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.3f" [sta::total_negative_slack -min]]
foreach {label kind} {into_slices -through out_of_slices -through} {
  set pins [expr {$label eq "into_slices" ? $into : $out_of}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      error "no path $label"
    }
    puts $summary [format "%s_%s_slack_ps %.3f from %s to %s" $label $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# clock arrival at the registers of both levels
set top {}
set slices {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    lappend slices [arrival $pin]
  } else {
    lappend top [arrival $pin]
  }
}
puts $summary [format "top_register_mean_ps %.1f" [mean $top]]
puts $summary [format "slice_register_mean_ps %.1f" [mean $slices]]
puts $summary [format "slice_register_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices]]
puts $summary [format "top_minus_slice_ps %.1f" [expr {[mean $top] - [mean $slices]}]]
close $summary

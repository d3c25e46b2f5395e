# Earliest arrival at each group of slice inputs over the eight placements,
# counted from the mean clock arrival at that slice's registers, as the
# slice's own constraints count their minimum input delays.
source flow/top/flat_load.tcl

proc early {pin} {
  tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

set groups {rd?_en rd?_addr* ex_* inj_* ld_* rst xbar_data*}
set out [open $::env(OUT_DIR)/slice_inputs.$::env(MODE).$::env(CORNER).txt w]
foreach group $groups {
  set worst ""
  foreach k {0 1 2 3 4 5 6 7} {
    set clocks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[string match u_slice_$k/* [get_full_name $pin]]} {
        lappend clocks [get_property $pin arrival_min_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$clocks] / double([llength $clocks])}]
    foreach pin [get_pins u_slice_$k/$group] {
      set relative [expr {[early $pin] - $mean}]
      if {$worst eq "" || $relative < [lindex $worst 0]} {
        set worst [list $relative [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    error "no slice input matches $group"
  }
  puts $out [format "%s %.1f %s" $group {*}$worst]
}
close $out

# Earliest arrival at each group of slice inputs over the eight placements,
# counted from the mean early clock arrival at that slice's registers, as the
# slice's hold checks count their minimum input delays, and for comparison
# from the mean midway between early and late. Each group also names what
# drives it: the top's registers, or the top's own pins, whose minimum input
# delay the top's limits hold.
source flow/top/flat_load.tcl

proc early {pin} {
  tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

set means {}
set midway {}
foreach k {0 1 2 3 4 5 6 7} {
  set early_clocks {}
  set midway_clocks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match u_slice_$k/* [get_full_name $pin]]} {
      lappend early_clocks [get_property $pin arrival_min_rise]
      lappend midway_clocks [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  if {![llength $early_clocks]} {
    error "no registers in u_slice_$k"
  }
  dict set means $k [expr {[tcl::mathop::+ {*}$early_clocks] / double([llength $early_clocks])}]
  dict set midway $k [expr {[tcl::mathop::+ {*}$midway_clocks] / double([llength $midway_clocks])}]
}

set groups {rd?_en rd?_addr* ex_* inj_* ld_* rst xbar_data* scan_in* scan_en scan_mode}
set out [open $::env(OUT_DIR)/slice_inputs.$::env(MODE).$::env(CORNER).txt w]
foreach group $groups {
  set worst ""
  set sources {}
  set pins 0
  set constant 0
  foreach k {0 1 2 3 4 5 6 7} {
    foreach pin [get_pins u_slice_$k/$group] {
      incr pins
      set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        incr constant
        continue
      }
      set relative [expr {[early $pin] - [dict get $means $k]}]
      if {$worst eq "" || $relative < [lindex $worst 0]} {
        set worst [list $relative [expr {[early $pin] - [dict get $midway $k]}] [get_full_name $pin]]
      }
      dict set sources [expr {[get_property [get_property $path startpoint] is_port] ? "pins" : "registers"}] 1
    }
  }
  if {!$pins} {
    error "no slice input matches $group"
  }
  if {$worst eq ""} {
    puts $out [format "%s untimed - - %s" $group "constant on $constant of $pins pins"]
    continue
  }
  puts $out [format "%s %.1f %.1f %s %s" $group {*}$worst [join [dict keys $sources] +]]
}
close $out

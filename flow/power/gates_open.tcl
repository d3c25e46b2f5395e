foreach name {ODB SPEF ACTIVITY SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL missing $name $::env($name)"
    exit 1
  }
}

foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# workload activity of every pin, as sign-off annotated it
namespace eval ::so {}
source $::env(ACTIVITY)
if {![info exists ::so::activity(clk)]} {
  puts "FAIL no activity for clk in $::env(ACTIVITY)"
  exit 1
}
set clock_activity $::so::activity(clk)

set pins 0
set matched 0
foreach pin [get_pins -hierarchical *] {
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  incr pins
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr matched
  }
}
set annotated [expr {100.0 * $matched / max($pins, 1)}]
puts [format "annotated %d of %d pins (%.1f%%)" $matched $pins $annotated]

# An activity file of another layout leaves the new repeaters and tree
# buffers at the default activity, so such a pairing is refused.
if {$annotated < 95.0} {
  puts "FAIL the activity file does not match this layout"
  exit 1
}

# totals of the cells alone, from the groups total, sequential,
# combinational, clock, macro and pad
proc cell_power_mw {} {
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    puts "FAIL unexpected power groups: $groups"
    exit 1
  }
  return [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19])}]
}

report_power -digits 5
set workload [cell_power_mw]
puts [format "POWER workload_mw %.5f" $workload]

# Every gate is opened by giving its output, and the tree below it down to
# the flop clock pins, the activity of clk. The pins below a gate keep their
# own annotation otherwise, and only the gate itself would change.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  puts "FAIL no clock gate found"
  exit 1
}
set opened {}
set visited [dict create]
set frontier [get_pins -of_objects $gates -filter "direction == output"]
while {[llength $frontier] > 0} {
  set next {}
  foreach driver $frontier {
    set name [get_full_name $driver]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    lappend opened $driver
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend opened $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set frontier $next
}
foreach pin $opened {
  sta::set_power_pin_activity $pin {*}$clock_activity
}
puts [format "opened %d clock gates, %d pins set to the activity of clk (%s)" \
  [llength $gates] [llength $opened] $clock_activity]

report_power -digits 5
set open [cell_power_mw]
puts [format "POWER gates_open_mw %.5f" $open]
puts [format "POWER ratio %.4f" [expr {$open / $workload}]]

set out [open $::env(OUT) w]
puts $out "level $::env(LEVEL)"
puts $out "layout $::env(ODB)"
puts $out [format "annotated_pct %.2f" $annotated]
puts $out "clock_gates [llength $gates]"
puts $out "opened_pins [llength $opened]"
puts $out [format "workload_mw %.5f" $workload]
puts $out [format "gates_open_mw %.5f" $open]
close $out

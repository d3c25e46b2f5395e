# layer resistances
# The kit's RC table gives kohm per um of a minimum-width wire and kohm per
# cut, and stops at M7. Its set_layer_rc commands are caught here rather
# than run, and the figures go into the database in ohm per square, which is
# what the solver reads when no wire RC is set. M8 and M9 come from the
# kit's extraction rules, which give the same figure at the rule's width.
namespace eval kit {
  variable ohms [dict create]
  proc set_layer_rc {args} {
    variable ohms
    set options [dict create {*}$args]
    if {![dict exists $options -resistance]} return
    set resistance [dict get $options -resistance]
    if {[dict exists $options -via]} {
      dict set ohms [dict get $options -via] [expr {1e3 * $resistance}]
    } else {
      set layer [[ord::get_db_tech] findLayer [dict get $options -layer]]
      set width [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      dict set ohms [$layer getName] [expr {1e3 * $resistance * $width}]
    }
  }
  proc set_wire_rc {args} {}
}
namespace eval kit [list source $::env(KIT_RC)]
set ohms $kit::ohms

set file [open $::env(KIT_RCX)]
set rules [split [read $file] "\n"]
close $file
foreach level {8 9} {
  set at [lsearch -exact $rules "Metal $level RESOVER 0"]
  if {$at < 0 || ![regexp {width ([0-9.]+)} [lindex $rules $at+1] -> width]
      || [llength [lindex $rules $at+2]] != 4} {
    puts "FAIL no resistance of metal $level in $::env(KIT_RCX)"
    exit 1
  }
  dict set ohms M$level [expr {1e3 * [lindex $rules $at+2 3] * $width}]
}

# Overrides are given in ohm per square or per cut, for a study that makes
# a layer ideal or takes another figure.
foreach {name value} $::env(LAYER_OHMS) {
  dict set ohms $name $value
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if {![dict exists $ohms $name]} {
    puts "FAIL no resistance for $name"
    exit 1
  }
  [$tech findLayer $name] setResistance [dict get $ohms $name]
  puts [format "ohms %s %.4g" $name [dict get $ohms $name]]
}
set_debug_level PSM resistance 1

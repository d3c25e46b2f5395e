source flow/views/route_checks.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(WRAPPER)

set db [ord::get_db]
set block [ord::get_db_block]
set macro [$db findMaster $::env(MACRO)]
set inst [$block findInst u_block]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

proc round_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}

# signal pins and their layers
set signal_pins {}
set pin_layers {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ni $pin_layers} {
        lappend pin_layers [$box getTechLayer]
      }
    }
  }
}
puts "macro [$macro getName]: [llength $signal_pins] signal pins on [join [lmap layer $pin_layers {$layer getName}] {, }]"

set site ""
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {$site eq "" && [$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
if {$site eq ""} {
  error "no core site in the cell LEFs"
}

# A chip places the macro a whole number of sites and of its pin layers'
# pitches from the origin, so that the pins fall on the chip's own tracks.
set x_step [$site getWidth]
set y_step [$site getHeight]
foreach layer $pin_layers {
  if {[$layer getDirection] eq "VERTICAL"} {
    set x_step [lcm $x_step [$layer getPitchX]]
  } else {
    set y_step [lcm $y_step [$layer getPitchY]]
  }
}
set margin [ord::microns_to_dbu $::env(MARGIN)]
set x [round_up $margin $x_step]
set y [round_up $margin $y_step]
set die_width [round_up [expr {2 * $x + [$macro getWidth]}] [$site getWidth]]
set die_height [round_up [expr {2 * $y + [$macro getHeight]}] [$site getHeight]]

# floorplan
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

place_macro -macro_name u_block -location [list [microns $x] [microns $y]] -orientation $::env(ORIENTATION) -exact
$inst setPlacementStatus LOCKED
puts "die [microns $die_width] by [microns $die_height] um, macro at ([microns $x], [microns $y]) in\
  $::env(ORIENTATION), placed on a [microns $x_step] by [microns $y_step] um grid"

# A pin off its tracks is reported and still routed, to see what the router
# makes of it.
set off_track [check_tracks $inst]
puts "pins off their layer's tracks: $off_track"

place_pins -hor_layers $::env(PORT_LAYER_HORIZONTAL) -ver_layers $::env(PORT_LAYER_VERTICAL) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# access points
set start [clock milliseconds]
utl::teeStringBegin
set access_failed [catch {pin_access} access_error]
set access_log [utl::teeStringEnd]
puts "pin access: [seconds_since $start] s"
foreach line [split $access_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) DRT-[0-9]+\]} $line]} {
    fail "pin access: $line"
  }
}
if {$access_failed} {
  fail "pin access stopped ($access_error)"
  error "pin access failed, so nothing is routed"
}

# the wrapper holds one instance, so every access point of a pin is its own
set access_points 0
set reached 0
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    incr access_points [llength [concat {*}[$mpin getPinAccess]]]
  }
  if {[llength [$iterm getPrefAccessPoints]]} {
    incr reached
  } else {
    fail "pin [[$iterm getMTerm] getName] has no access point"
  }
}
puts "access points: $access_points, with a preferred one on $reached of [llength $signal_pins] signal pins"
if {$failures > $off_track} {
  error "[expr {$failures - $off_track}] pin access faults, so nothing is routed"
}

# global route
set start [clock milliseconds]
if {[catch {global_route -verbose} route_error]} {
  fail "global route stopped ($route_error)"
  error "global routing failed"
}
puts "global route: [seconds_since $start] s"

# detailed route
set start [clock milliseconds]
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1} route_error]
set route_log [utl::teeStringEnd]
if {$route_failed} {
  foreach line [split $route_log "\n"] {
    if {[regexp {^\[ERROR DRT-[0-9]+\]} $line]} {
      fail "detailed route: $line"
    }
  }
  fail "detailed route stopped ($route_error)"
  error "detailed routing failed"
}
puts "detailed route: [seconds_since $start] s"

set violations [detailed_route_num_drvs]
puts "violations left by the router: $violations"
if {$violations} {
  fail "$violations violations left by the router, listed in route_drc.rpt"
}

# checks of the routed wrapper
check_rules $::env(OUT_DIR)/check_drc.rpt
check_nets $inst
write_def $::env(OUT_DIR)/routed.def

if {$failures} {
  error "$failures faults"
}
puts "route check passed: [llength $signal_pins] signal pins reached"

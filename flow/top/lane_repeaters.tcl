source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
read_constraints $::env(SDC)

set block [ord::get_db_block]
set cell $::env(LANE_CELL)
set spacing $::env(LANE_SPACING)
set probes $::env(LANE_PROBES)

proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

proc pin_slack {iterm} {
  get_property [sta::db_to_sta_pin $iterm] slack_max
}

proc point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}
}

proc report_timing_state {label sinks} {
  set worst [tcl::mathfunc::min {*}[lmap sink $sinks {pin_slack $sink}]]
  puts [format "%s: lanes worst %.1f ps, design wns %.1f ps tns %.1f ps" $label $worst \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
  foreach probe $::probes {
    set name [dict get $::lane_sinks $probe]
    puts [format "%s: %s at %s %.1f ps" $label $probe $name [pin_slack [find_iterm $name]]]
  }
}

# lanes of the chosen classes that never fork, and the sink of every lane,
# by which the probes are named
set file [open $::env(LANES_CSV)]
gets $file header
set columns [split $header ,]
set lanes {}
set forked 0
set lane_sinks {}
while {[gets $file line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $columns value [split $line ,] {list $key $value}]]]
  dict set lane_sinks [dict get $row slice]/[dict get $row pin] [dict get $row sink]
  if {[dict get $row class] ni $::env(LANE_CLASSES)} continue
  set sink [find_iterm [dict get $row sink]]
  set buffers {}
  set alone 1
  foreach name [dict get $row names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "lane [dict get $row slice]/[dict get $row pin]: no instance $name"
    }
    if {[llength [loads [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0] getNet]]] != 1} {
      set alone 0
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $name
    }
  }
  if {!$alone} {
    incr forked
    continue
  }
  set inverters [lmap name [dict get $row names] {
    expr {[string match INV* [[[$block findInst $name] getMaster] getName]] ? [$block findInst $name] : [continue]}}]
  lappend lanes [list $sink $buffers $inverters [find_iterm [dict get $row source]]]
}
close $file
foreach probe $probes {
  if {![dict exists $lane_sinks $probe]} {
    error "probe $probe is no lane"
  }
}
if {[llength $lanes] == 0} {
  error "no lane of $::env(LANE_CLASSES) to rebuffer"
}
puts "lanes: [llength $lanes] of $::env(LANE_CLASSES), $forked forked and left alone"

set sinks [lmap lane $lanes {lindex $lane 0}]
report_timing_state before $sinks
set cells_before [llength [$block getInsts]]

# The resizer removes every buffer of the design when given no names, so an
# empty list stops the run, as does a buffer that outlives the call.
set removed [concat {*}[lmap lane $lanes {lindex $lane 1}]]
if {[llength $removed] == 0} {
  error "no buffer to remove"
}
remove_buffers $removed
foreach name $removed {
  if {[$block findInst $name] ne "NULL"} {
    error "buffer $name was not removed"
  }
}

# New repeaters go at the study's spacing along an L from the lane's driver,
# across first, and are inserted from the sink back toward the driver. The
# first stands at the driver itself, because a register's own inverter or a
# slice output cannot drive a whole spacing of wire as the study's repeater does.
# The inverters of a lane move to its driver, because the repair may have
# left them out along the lane, where the register's output pin would then
# drive the first stretch of wire.
set added 0
set moved 0
set index 0
foreach lane $lanes {
  lassign $lane sink buffers inverters source
  lassign [point $source] x y
  foreach inverter $inverters {
    $inverter setLocation $x $y
    incr moved
  }
  set driver [[$sink getNet] getFirstOutput]
  lassign [point $driver] x0 y0
  lassign [point $sink] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [ord::dbu_to_microns [expr {$across + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set load [sta::db_to_sta_pin $sink]
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set along [ord::microns_to_dbu [expr {$length * $k / $count}]]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $across)}]
    }
    set name lane_rep${index}_$k
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_full_name $load] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name lane_net${index}_$k]
    set load [get_pins [get_full_name $inst]/A]
    incr added
  }
  incr index
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_state after $sinks
report_checks -path_delay max -fields {slew cap} -digits 1
puts [format "cells: %d removed, %d added, %d before, %d after, %d inverters moved to their driver" \
  [llength $removed] $added $cells_before \
  [llength [$block getInsts]] $moved]
write_db $::env(OUT_ODB)

source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Clock wires are priced at M5 and not at the platform's blended figure,
# which is more than twice as resistive.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [keepout_box]
set spine_centre [expr {([[slice_box 0] yMax] + [[slice_box 4] yMin]) / 2}]

proc place_buffer {name cell x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $output
}

# sinks of the core clock before the tree
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}

# trunk
# clk enters on the west edge at the spine centre and runs to the centre of
# the die without loads, one buffer every TRUNK_STEP um.
set clock_buffers {}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set step [expr {$::env(TRUNK_STEP) * $dbu}]
set net $clock_net
set x [expr {[$die xMin] + 2 * $dbu}]
set index 0
while {$x < $centre_x - $step / 2} {
  set net [place_buffer clock_trunk_$index $::env(CLOCK_ROOT) $x $spine_centre $net]
  set x [expr {$x + $step}]
  incr index
}

# H of matched column taps
# The bar runs below the keep-out, so every arm of the H has the same length
# and none of them has to pass round the keep-out.
set bar_y [expr {[$keepout yMin] - $::env(BAR_CLEARANCE) * $dbu}]
set root [place_buffer clock_root $::env(CLOCK_ROOT) $centre_x $bar_y $net]
set column_x {}
foreach k {0 1 2 3} {
  set box [slice_box $k]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set taps {}
foreach half {0 1} {
  set left [lindex $column_x [expr {2 * $half}]]
  set right [lindex $column_x [expr {2 * $half + 1}]]
  set arm [place_buffer clock_half_$half $::env(CLOCK_ROOT) [expr {($left + $right) / 2}] $bar_y $root]
  lappend taps [place_buffer clock_tap_[expr {2 * $half}] $::env(CLOCK_ROOT) $left $bar_y $arm]
  lappend taps [place_buffer clock_tap_[expr {2 * $half + 1}] $::env(CLOCK_ROOT) $right $bar_y $arm]
}

# Each sink moves to the tap of its column: the column of slices whose
# middle lies nearest, which puts the port columns at the two end taps.
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach k {1 2 3} {
    if {abs($x - [lindex $column_x $k]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $k
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "column taps: $counts sinks"

# The trunk and the H keep their cells and wires. The tap nets stay free,
# because the tree builder leaves a net alone that is marked so.
foreach inst $clock_buffers {
  set_dont_touch [$inst getName]
  set output [[$inst findITerm Y] getNet]
  if {$output ni $taps} {
    set_dont_touch [$output getName]
  }
}

# The tree builder balances the registers and clock gates below the taps
# against the slice clock pins plus the insertion delay of the slice's
# Liberty view, and builds clk_reg its own tree from the south edge.
detailed_placement
set clusters {}
if {$::env(CLOCK_CLUSTER) ne ""} {
  lassign $::env(CLOCK_CLUSTER) size diameter
  set clusters [list -sink_clustering_size $size -sink_clustering_max_diameter $diameter]
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT) -max_skew $::env(CLOCK_MAX_SKEW) {*}$clusters
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# west port gates
# The decode registers on op_bus and ld_* hang two buffer levels below their
# clock gates, at the late end of the tree, while the port budgets count from
# the mean arrival, so every picosecond they lag at FF costs hold cells on
# each port bit. Each such gate is fed from the tree net one level above its
# own, and is put back where that takes the west port registers more than
# PORT_GATE_GAP from the mean at SS. The routed top lands about 5 ps further
# out than this estimate, against the sign-off limit of 5% of the period.
set west_cells [get_fanout -from [get_ports {op_bus* ld_*}] -endpoints_only -only_cells]
set west_pins {}
foreach pin [register_clock_pins clk] {
  if {[get_cells -of_objects $pin] in $west_cells} {
    lappend west_pins $pin
  }
}

proc west_gap {pins} {
  set mean [mean [lmap pin [register_clock_pins clk] {clock_arrival $pin}]]
  tcl::mathfunc::max {*}[lmap pin $pins {expr {abs([clock_arrival $pin] - $mean)}}]
}

proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  $driver getInst
}

set gates {}
foreach pin $west_pins {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$driver ni $gates} {
        lappend gates $driver
      }
      break
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts [format "west port registers %d behind %d clock gates, %.1f ps from the mean" \
  [llength $west_pins] [llength $gates] [west_gap $west_pins]]

foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set own [$clock_pin getNet]
  set driver [clock_driver $own]
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
    puts "[$gate getName] stays: its clock comes from no tree buffer"
    continue
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  estimate_parasitics -placement
  set gap [west_gap $west_pins]
  if {$gap > $::env(PORT_GATE_GAP)} {
    $clock_pin disconnect
    $clock_pin connect $own
    estimate_parasitics -placement
    puts [format "[$gate getName] stays: one level up leaves %.1f ps" $gap]
    continue
  }
  puts [format "[$gate getName] on [$upper getName]: %.1f ps from the mean" $gap]
}

# registers against the slice pins
# The builder aims at the late clock tree path of the slice. The early and
# late paths differ by the spread of the slice's own registers, so the aim
# here is their midpoint. The slice pins get a delay cell each only where
# that brings the top's registers nearer to it.
set slice_pins [lmap k {0 1 2 3 4 5 6 7} {get_pins u_slice_$k/clk}]
proc clock_offset {slice_pins} {
  set slew [mean [lmap pin $slice_pins {get_property $pin actual_rise_transition_max}]]
  set insertion [slice_insertion $::env(SLICE_LIB) $slew]
  set pins [mean [lmap pin $slice_pins {clock_arrival $pin}]]
  set registers [mean [lmap pin [register_clock_pins clk] {clock_arrival $pin}]]
  list [expr {$registers - $pins - $insertion}] $insertion $pins $registers
}
set offset [lindex [clock_offset $slice_pins] 0]
puts [format "registers after the slice pins plus insertion: %.1f ps" $offset]
proc remove_delay_cell {pin_name} {
  set load [[ord::get_db_block] findITerm $pin_name]
  set cell [[[$load getNet] getFirstOutput] getInst]
  set input [[$cell findITerm A] getNet]
  set output [$load getNet]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

set delay_cells 0
while {$delay_cells < 4} {
  foreach pin $slice_pins {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin -buffer_name clock_slice_delay \
      -net_name clock_slice_delay
  }
  estimate_parasitics -placement
  set trial [lindex [clock_offset $slice_pins] 0]
  puts [format "slice pin delay cell %d would leave %.1f ps" [expr {$delay_cells + 1}] $trial]
  if {abs($trial) >= abs($offset)} {
    foreach pin $slice_pins {
      remove_delay_cell [get_full_name $pin]
    }
    estimate_parasitics -placement
    break
  }
  set offset $trial
  incr delay_cells
}

# clk_reg against clk
# In shift the tester drives both clocks in phase and they are timed as one,
# so the small clk_reg tree is delayed at its root to within CLOCK_PORT_LEAD
# of the core registers. Without the delay every path from the register port
# into clk would need hold cells for the whole difference. The lead stays
# because the delay cells gain faster than the tree at FF.
proc port_gap {} {
  expr {[mean [lmap pin [register_clock_pins clk] {clock_arrival $pin}]] - [mean [lmap pin [register_clock_pins clk_reg] {clock_arrival $pin}]]}
}
set gap [port_gap]
set port_cells 0
set step 0.0
while {$gap - $step / 2.0 > $::env(CLOCK_PORT_LEAD) && $port_cells < 40} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [[[$block findBTerm clk_reg] getNet] getName] \
    -buffer_name clock_port_delay -net_name clock_port_delay
  incr port_cells
  estimate_parasitics -placement
  set step [expr {$gap - [port_gap]}]
  set gap [port_gap]
}
puts [format "clk_reg delay cells %d: clk registers %.1f ps after clk_reg registers" $port_cells $gap]

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_1_cts

# tree figures
estimate_parasitics -placement
set out $::env(OUT_DIR)
lassign [clock_offset $slice_pins] offset insertion pins registers
set arrivals [lmap pin [register_clock_pins clk] {clock_arrival $pin}]
set summary [open $out/4_1_cts.summary w]
puts $summary [format "slice_insertion_ps %.1f" $insertion]
puts $summary [format "slice_pin_mean_ps %.1f" $pins]
foreach pin $slice_pins {
  puts $summary [format "slice_pin_ps %s %.1f" [get_full_name $pin] [clock_arrival $pin]]
}
puts $summary [format "register_mean_ps %.1f" $registers]
puts $summary [format "register_range_ps %.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $summary [format "register_offset_ps %.1f" $offset]
puts $summary [format "clk_reg_mean_ps %.1f" [mean [lmap pin [register_clock_pins clk_reg] {clock_arrival $pin}]]]
puts $summary "slice_delay_cells $delay_cells"
puts $summary "clk_reg_delay_cells $port_cells"
close $summary
report_clock_skew -digits 1 > $out/4_1_cts.skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/4_1_cts.setup.rpt

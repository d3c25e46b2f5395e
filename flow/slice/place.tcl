source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# register file flops and their gates, fixed ahead of the placer
if {$::env(REGFILE_ARRANGEMENT) ne "free"} {
  source $::env(FLOW_DIR)/regfile_place.tcl
}

# global placement, timed against the constraints
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/stitch.tcl

# Every port gets its own buffer, because a register at the pin would
# otherwise drive the top's wire directly.
buffer_ports

# The entry gates are kept from here on. Timing-driven placement can leave
# an entry gate's test enable on the scan_en port net among the inverters
# it split that net into, and buffer_ports then leaves the port alone, so
# such a pin gets a buffer of its own first.
if {[info exists regfile_gates]} {
  set port_loads [dict create]
  foreach gate $regfile_gates {
    foreach pin [$gate getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$pin isInputSignal]} {
        dict lappend port_loads [$net getName] "[$gate getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  set count 0
  dict for {net pins} $port_loads {
    insert_buffer -buffer_cell $::env(REGFILE_PORT_BUFFER) -load_pins [get_pins $pins] \
      -buffer_name regfile_port_buffer$count -net_name regfile_port_net$count
    incr count
  }
  foreach gate $regfile_gates {
    $gate setDoNotTouch 1
  }
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# supplies of every cell, old and new
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# The chains are now in place, so the constraints are checked again.
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked points after stitching"
}

save_stage 3_place
write_verilog $::env(OUT_DIR)/3_place.v

# reports
estimate_parasitics -placement
set out $::env(OUT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/3_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/3_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place.electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set thresholds [dict create]
set area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  regexp {^([A-Za-z]+)} $name -> family
  dict incr counts $family
  regexp {_([A-Z]+)$} $name -> vt
  dict incr thresholds $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $out/3_place.summary w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "instances [expr {$cells + $taps}]"
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilisation_pct %.1f" [expr {100 * $area / $core_area}]]
foreach vt [lsort [dict keys $thresholds]] {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $thresholds $vt] [expr {100.0 * [dict get $thresholds $vt] / $cells}]]
}
foreach family [lsort [dict keys $counts]] {
  puts $summary "cells_$family [dict get $counts $family]"
}
close $summary

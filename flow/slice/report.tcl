source $::env(FLOW_DIR)/setup.tcl
read_design

if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)

set name $::env(OUT_DIR)/$::env(STAGE).$::env(MODE).$::env(CORNER)
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  }
  global {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $name.spef
    read_spef $name.spef
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.electrical.rpt

set summary [open $name.summary w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# insertion delay at the registers, early and late, and its spread
if {$::env(CLOCK_TREE)} {
  set latency [with_output_to_variable text {report_clock_latency -digits 1}]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
    error "no clock latency in the report:\n$text"
  }
  puts $summary "latency_early_ps $early"
  puts $summary "latency_late_ps $late"
  puts $summary "latency_spread_ps $skew"
  puts $summary [format "latency_mean_ps %.1f" [mean_clock_arrival clk]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set tap_area 0.0
set thresholds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE_SPACER continue
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
  }
  incr cells
  set area [expr {$area + $cell_area}]
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr thresholds $vt
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilisation_pct %.1f" [expr {100 * ($area + $tap_area) / $core_area}]]
foreach vt [lsort [dict keys $thresholds]] {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * [dict get $thresholds $vt] / $cells}]]
}
close $summary

source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement, timed against the constraints
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/stitch.tcl

# Every port gets its own buffer, and each buffer joins the region of the
# register behind it, so it stands in the port column and not outside it.
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
    foreach pin [$buffer getITerms] {
      if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] in [list NULL $net]} continue
      foreach neighbour [[$pin getNet] getITerms] {
        set group [[$neighbour getInst] getGroup]
        if {$group ne "NULL" && [$neighbour getInst] ne $buffer} {
          $group addInst $buffer
          break
        }
      }
    }
  }
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# supplies of every cell, old and new
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The chains are now in place, so the constraints are checked again.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks -clock_gating]} {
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
set cells 0
set taps 0
set cell_area 0.0
set thresholds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr thresholds $vt
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

# keep-out contents: cells, and supply or signal shapes below M8
set keepout [keepout_box]
set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    incr intruders
  }
}
set supply_shapes 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set layer [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < 8 && [overlaps $box $keepout]} {
        incr supply_shapes
      }
    }
  }
}

set summary [open $out/3_place.summary w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "instances [expr {$cells + $taps}]"
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "row_area_um2 %.1f" $row_area]
puts $summary [format "utilisation_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
foreach vt [lsort [dict keys $thresholds]] {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $thresholds $vt] [expr {100.0 * [dict get $thresholds $vt] / $cells}]]
}
puts $summary "keepout_instances $intruders"
puts $summary "keepout_supply_shapes_below_M8 $supply_shapes"

# crossbar and distribution paths against their budgets
# X2 runs from a capture register beside one slice to a result register
# beside any slice. D runs from a west input register to the slices' spine
# pins, and the load lanes from the same column to their outer pins.
set capture {}
set result {}
set spine_inputs {}
set load_inputs {}
foreach k {0 1 2 3 4 5 6 7} {
  set capture [concat $capture [get_fanout -from [get_pins [list u_slice_$k/rd0_data* u_slice_$k/rd1_data*]] -endpoints_only -only_cells]]
  set result [concat $result [get_fanin -to [get_pins u_slice_$k/xbar_data*] -startpoints_only -only_cells]]
  set spine_inputs [concat $spine_inputs [get_pins [list u_slice_$k/rd*_en u_slice_$k/rd*_addr* u_slice_$k/ex_* u_slice_$k/inj_*]]]
  set load_inputs [concat $load_inputs [get_pins u_slice_$k/ld_*]]
}
set west [get_pins -of_objects [get_fanout -from [get_ports {op_bus* ld_valid ld_data*}] -endpoints_only -only_cells] -filter "is_clock"]

foreach {name budget from to} [list \
    x2 560 [get_pins -of_objects $capture -filter "is_clock"] [get_pins -of_objects $result -filter "direction == input && !is_clock"] \
    d 460 $west $spine_inputs \
    d_load 460 $west $load_inputs] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $summary [format "path_%s_arrival_ps %.1f budget %d slack %.1f from %s to %s" $name \
    [get_property $path arrival] $budget [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1 > $out/3_place.$name.rpt
}
close $summary

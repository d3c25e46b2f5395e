source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
define_scenes
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
switch $::env(PARASITICS) {
  extracted {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
  global_routing {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    global_route
    estimate_parasitics -global_routing
  }
  default {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  }
}
read_scenes

set ::scenes [expr {[info exists ::env(HOLD_SCENES)] ? $::env(HOLD_SCENES) : {func_ff shift_ff}}]

# path class, from the worst early path's start and end
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [get_full_name $start]
  set to [get_full_name $end]
  set from_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set to_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set to_pin [lindex [split $to /] end]
  if {[get_property $start is_port]} {
    switch -glob -- $from {
      op_bus* - ld_* { return west_port }
      scan_in\\\[17\\\] { return chain_17 }
      scan_in* { return scan_input }
      rst_* { return reset }
      scan_en - scan_mode { return scan_enable }
      reg_* { return register_port }
    }
    return port_other
  }
  set source [$path source_clk]
  set target [$path target_clk]
  if {$source ne "NULL" && $target ne "NULL" && [get_name $source] ne [get_name $target]} {
    return crossing_[get_name $source]_to_[get_name $target]
  }
  if {[get_property $end is_port]} {
    return outputs
  }
  if {[string match u_slice_* $from_cell]} {
    return slice_out_[lindex [split $to_cell .] 0]
  }
  if {[string match u_slice_* $to_cell]} {
    return slice_in
  }
  if {[string match *lockup* $from_cell] || [string match *lockup* $to_cell]} {
    return chain_17
  }
  if {$to_pin eq "SI"} {
    if {[string match u_regport* $to_cell]} {
      return chain_17
    }
    return scan_hop_[lindex [split $to_cell .] 0]
  }
  if {[string match *sync* $to_cell] || [string match u_reset_dist* $to_cell]} {
    return reset_sync
  }
  return register_[lindex [split $to_cell .] 0]
}

source flow/hold/trace.tcl
write_hold_table $::env(OUT) [expr {$::env(HOLD_MARGIN) + $::env(INPUT_HOLD_MARGIN)}] $::env(LISTED_SLACK)

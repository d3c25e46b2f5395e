source $::env(FLOW_DIR)/setup.tcl
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_design

set ::clock_tree_built 1
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $::env(LIBS)
  define_scene ${mode}_ff -mode $mode -liberty $::env(HOLD_LIBS)
}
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
set_mode func
read_constraints $::env(SDC)
set_mode shift
read_constraints $::env(SHIFT_SDC)

set ::scenes {func_ff shift_ff}

# path class by the input group that starts it, else by the module that
# captures it
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set from [get_full_name $start]
    foreach group {rd?_en rd?_addr* ex_* inj_* ld_* rst xbar_data* scan_in* scan_en} {
      if {[string match $group $from]} {
        return input_[string trimright $group *?]
      }
    }
    return input_other
  }
  if {[get_property $end is_port]} {
    return output_[regsub {\[.*} [get_full_name $end] ""]
  }
  set to [get_full_name $end]
  set to_pin [lindex [split $to /] end]
  if {$to_pin eq "SI"} {
    return scan_hop
  }
  set cell [get_full_name [get_cells -of_objects $end]]
  if {[string first . $cell] < 0} {
    return register_own
  }
  return register_[lindex [split $cell .] 0]
}

source flow/hold/trace.tcl
write_hold_table $::env(OUT) $::env(HOLD_MARGIN) $::env(LISTED_SLACK)

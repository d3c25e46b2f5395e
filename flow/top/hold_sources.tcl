source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
define_scenes
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
read_repair_scenes

set block [ord::get_db_block]
set scenes {func_ff shift_ff}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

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

proc worst_early_path {pin scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  }
  return $path
}

# Delay of the hold buffers on a path: from the input of the first to the
# output of the last in each run, wires between them included.
proc hold_delay {path} {
  set total 0.0
  set entered ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inside 0
    if {![get_property $pin is_port]} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set inside [expr {$inst ne "NULL" && [is_hold_buffer $inst]}]
    }
    if {$inside && $entered eq ""} {
      set entered $previous
    }
    if {!$inside && $entered ne ""} {
      set total [expr {$total + $previous - $entered}]
      set entered ""
    }
    set previous $arrival
  }
  return $total
}

# Early clock arrival at a register, read as the capture clock of its own
# worst late path: an early path's own figures start after clock to output.
proc launch_clock {start scene} {
  if {[get_property $start is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $start]
  set key [get_full_name $cell],$scene
  if {![info exists ::launch_clocks($key)]} {
    set path [lindex [find_timing_paths -to $cell -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
    set ::launch_clocks($key) [expr {$path eq "" ? "" : [ps [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]}]
  }
  return $::launch_clocks($key)
}

proc path_row {path scene} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set first [lindex [get_property $path points] 0]
  set launch [launch_clock $start $scene]
  set capture [$path target_clk_arrival]
  set from [expr {$launch eq "" ? [get_property $first arrival] : $launch}]
  set data [expr {[get_property $path arrival] - $from}]
  set held [hold_delay $path]
  list [path_class $path] [get_full_name $start] [get_full_name $end] [format %.1f [get_property $path slack]] \
    $launch [ps $capture] [format %.1f [get_property $first arrival]] [format %.1f $data] [format %.1f $held] \
    [ps [$path crpr]] [ps [$path margin]]
}

foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts [format "%s hold WNS %.1f ps" $scene [get_property [lindex [find_timing_paths -path_delay min -scenes $scene] 0] slack]]
}

set out [open $::env(OUT) w]
puts $out [join {kind scene group start end slack_ps launch_clock_ps capture_clock_ps start_arrival_ps data_ps hold_cells_ps crpr_ps margin_ps chain_cells sinks members} \t]

# every endpoint under the hold margin, as repair sees it
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    puts $out [join [concat endpoint $scene [path_row $path $scene] 0 1 {}] \t]
  }
}

# chains of hold cells, each by its first cell, and the worst early path
# through each pin that a chain feeds
set chains 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
  incr chains
  set members {}
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend members [$cell getName]
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks [$iterm getName]
      }
    }
    foreach bterm [[[$cell findITerm Y] getNet] getBTerms] {
      lappend sinks [$bterm getName]
    }
  }
  foreach sink $sinks {
    set pin [expr {[string first / $sink] < 0 ? [get_ports $sink] : [get_pins $sink]}]
    foreach scene $scenes {
      set path [worst_early_path $pin $scene]
      if {$path eq ""} {
        puts $out [join [list chain $scene none [$inst getName] $sink "" "" "" "" "" "" "" "" [llength $members] [llength $sinks] [join $members ,]] \t]
        continue
      }
      puts $out [join [concat chain $scene [path_row $path $scene] [llength $members] [llength $sinks] [join $members ,]] \t]
    }
  }
}
close $out
puts "hold chains $chains"

# Hold cells of a routed level and the worst early path through each pin they
# feed. The caller loads the design with both modes at FF as scenes, defines
# path_class, and sets ::scenes.

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc worst_early_path {pin scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  }
  return $path
}

# delay of the hold buffers on a path, from the input of the first to the
# output of the last in each run, wires between them included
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
# worst late path, because an early path's figures start after clock to
# output.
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
    [ps [$path crpr]] [ps [$path margin]] [format %.1f [get_property $path required]]
}

proc write_hold_table {file margin {listed ""}} {
  if {$listed eq ""} {
    set listed $margin
  }
  set block [ord::get_db_block]
  foreach scene $::scenes {
    puts [format "%s hold WNS %.1f ps" $scene [get_property [lindex [find_timing_paths -path_delay min -scenes $scene] 0] slack]]
  }

  set out [open $file w]
  puts $out [join {kind scene group start end slack_ps launch_clock_ps capture_clock_ps start_arrival_ps data_ps hold_cells_ps crpr_ps margin_ps required_ps chain_cells sinks members} \t]

  # every endpoint under the listed slack
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $listed -group_path_count 100000 -endpoint_path_count 1] {
      puts $out [join [concat endpoint $scene [path_row $path $scene] 0 1 {}] \t]
    }
  }

  # chains of hold cells, each by its first cell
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
      foreach scene $::scenes {
        set path [worst_early_path $pin $scene]
        if {$path eq ""} {
          puts $out [join [list chain $scene none [$inst getName] $sink "" "" "" "" "" "" "" "" "" [llength $members] [llength $sinks] [join $members ,]] \t]
          continue
        }
        puts $out [join [concat chain $scene [path_row $path $scene] [llength $members] [llength $sinks] [join $members ,]] \t]
      }
    }
  }
  close $out
  puts "hold chains $chains"
}

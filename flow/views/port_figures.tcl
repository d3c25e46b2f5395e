# Port figures of a level in the terms of the Liberty model: setup and hold
# against the capturing clock's edge at its port, and clock to output from
# the launching clock's edge, at each point of a grid of clock slews, data
# slews and output loads. The port delays are changed, so this comes last.
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Every port's delay is set to 0 against the clock it already has, at the
# port and not at the mean register arrival, so that a check reads as it
# does in the model. The new delay replaces the one with a reference pin.
proc write_port_figures {file clock_slews data_slews loads} {
  set clock_ports {}
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports $source
      lappend clock_names [get_full_name $source]
    }
  }
  # The clocks are all found before any delay changes, because each change
  # would send the next search through the whole design again.
  set inputs {}
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_names} {
      continue
    }
    lappend data_ports $port
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
    lappend inputs [list $port $clock]
  }
  set outputs {}
  foreach port [all_outputs] {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set clock [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
    lappend outputs [list $port $clock]
  }
  foreach entry $inputs {
    lassign $entry port clock
    if {$clock ne ""} {
      set_input_delay 0 -clock $clock $port
    }
  }
  foreach entry $outputs {
    lassign $entry port clock
    if {$clock ne ""} {
      set_output_delay 0 -clock $clock $port
    }
  }

  # grid
  # Load doesn't reach the input checks and data slew doesn't reach the
  # clock-to-output arcs, so the k-th data slew goes with the k-th load and
  # each table is still sampled at every pair of its own axes.
  set out [open $file w]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews load $loads {
      set_input_transition $data_slew $data_ports
      set_load $load [all_outputs]
      puts $out "point $clock_slew $data_slew $load"

      foreach entry $inputs {
        lassign $entry port launch
        set name [get_full_name $port]
        if {$launch eq ""} {
          puts $out "$name input none"
          continue
        }
        foreach clock [all_clocks] {
          foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -from $port -to $clock -path_delay $delay] 0]
            if {$path ne ""} {
              puts $out "$name input $check [get_full_name $clock] [ps [expr {[$path target_clk_time] - [$path slack]}]]"
            }
          }
        }
      }
      foreach entry $outputs {
        lassign $entry port capture
        set name [get_full_name $port]
        if {$capture eq ""} {
          puts $out "$name output none"
          continue
        }
        foreach {arc delay} {late max early min} {
          set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
          puts $out "$name output $arc [get_full_name [get_property $path startpoint_clock]] [ps [$path data_arrival_time]]"
        }
      }
    }
  }
  close $out
}

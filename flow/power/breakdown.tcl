set signoff $::env(SIGNOFF)
set out $::env(OUT)

foreach file [list layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc power/instances.tsv] {
  if {![file readable $signoff/$file]} {
    puts "FAIL missing $signoff/$file"
    exit 1
  }
}

# A block's timing view is the one that sign-off read for the top, so that
# the slices' pins load the top's nets as they did there.
foreach lib [concat $::env(LIBS) [glob -nocomplain $signoff/power/macro*.lib]] {
  read_liberty $lib
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/TT.spef

# the port loads are written in pF, where the kit's own unit is the fF
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

namespace eval ::so {}
source $signoff/activity/activity.tcl
if {![array exists ::so::activity]} {
  puts "FAIL no pin activity in $signoff/activity/activity.tcl"
  exit 1
}

set scene [sta::cmd_scene]
file mkdir $out

# ports
set stream [open $out/ports.tsv w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $stream [join [list [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] \t]
}
close $stream

# cells, their pins and their power at the workload
set cells [open $out/cells.tsv w]
set pins [open $out/pins.tsv w]
puts $cells "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
set flops {}
set signal_pins [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set libcell [$inst liberty_cell]
  set kind physical
  if {$libcell ne "NULL"} {
    set kind logic
    if {[$libcell is_buffer]} {
      set kind buffer
    } elseif {[$libcell is_inverter]} {
      set kind inverter
    }
  }
  set connected 0
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![dict exists $signal_pins $master]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict set signal_pins $master $count
  }
  if {[dict get $signal_pins $master] == 0} {
    puts $cells [join [list $name [get_property $inst ref_name] physical {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr connected
    set role [get_property $pin direction]
    if {[get_property $pin is_register_clock]} {
      set role clock
      set kind flop
    }
    puts $pins [join [list $name [get_property $pin lib_pin_name] $role [get_full_name [$pin net]]] \t]
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {$connected == 0} {
    set kind physical
  } elseif {$kind eq "flop"} {
    lappend flops $inst
  }
  puts $cells [join [list $name [get_property $inst ref_name] $kind {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $pins
close $cells

# Internal power of the flops split by pin: recomputed once with the data
# inputs idle and once with the outputs idle, the clock pin's share being
# what is left.
proc flop_power {flops} {
  set power {}
  foreach inst $flops {
    lappend power [sta::instance_power $inst [sta::cmd_scene]]
  }
  return $power
}

proc idle {flops direction} {
  foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
      if {[get_property $pin direction] eq $direction} {
        sta::set_power_pin_activity $pin 0 0
      }
    }
  }
}

# the split is made only where it is asked for, because it is slow
if {![info exists ::env(SPLIT)] || !$::env(SPLIT)} {
  set flops {}
}
set base [flop_power $flops]
idle $flops input
set no_data [flop_power $flops]
idle $flops output
set no_output [flop_power $flops]

set stream [open $out/flops.tsv w]
puts $stream "instance\tinternal_w\tdata_pins_w\toutput_pins_w\tclock_pin_w"
foreach inst $flops before $base data $no_data both $no_output {
  set internal [lindex $before 0]
  set data_part [expr {$internal - [lindex $data 0]}]
  set output_part [expr {[lindex $data 0] - [lindex $both 0]}]
  puts $stream [join [list [get_full_name $inst] $internal $data_part $output_part [lindex $both 0]] \t]
}
close $stream

puts "dumped [llength [sta::network_leaf_instances]] instances, [llength $flops] flops"

source [file join [file dirname [info script]] read_level.tcl]

set workload [cell_power_mw]
puts [format "POWER workload_mw %.5f" $workload]
switch $::env(GATES) {
  open {
    source [file join [file dirname [info script]] open_gates.tcl]
  }
  workload {
    set gates {}
    set opened {}
  }
  default {
    puts "FAIL GATES is $::env(GATES), not open or workload"
    exit 1
  }
}
report_power -digits 5
set power [cell_power_mw]
puts [format "POWER power_mw %.5f" $power]

# The power of each instance of this case, for the solution of both levels
# as one grid. A hard block's timing model carries no power, so its line is
# left out here and its cells are taken from its own level's file.
# Names are the layout's, as the solver finds them.
set file [open $::env(OUT_DIR)/instance_power.new w]
puts $file "instance,power_mw"
set listed_mw 0.0
foreach inst [sta::network_leaf_instances] {
  set mw [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  if {$mw > 0.0} {
    puts $file [format "%s,%.9g" [[sta::sta_to_db_inst $inst] getName] $mw]
    set listed_mw [expr {$listed_mw + $mw}]
  }
}
close $file
if {abs($listed_mw - $power) > 1e-3 * $power} {
  puts [format "FAIL the instances' power adds to %.5f mW, the level's to %.5f mW" $listed_mw $power]
  exit 1
}
file rename -force $::env(OUT_DIR)/instance_power.new $::env(OUT_DIR)/instance_power.csv

set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file join [file dirname [info script]] layer_ohms.tcl]

# supplies
set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# hard blocks, charged with their own level's power of the same case
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
if {[llength $blocks] != $::env(BLOCKS)} {
  puts "FAIL [llength $blocks] hard blocks in the layout, expected $::env(BLOCKS)"
  exit 1
}
set block_mw 0.0
if {[llength $blocks] > 0} {
  if {![file readable $::env(BLOCK_RESULT)]} {
    puts "FAIL missing BLOCK_RESULT $::env(BLOCK_RESULT)"
    exit 1
  }
  set file [open $::env(BLOCK_RESULT)]
  set block_result [dict create {*}[read $file]]
  close $file
  if {![dict exists $block_result power_mw] || [dict get $block_result gates] ne $::env(GATES)} {
    puts "FAIL $::env(BLOCK_RESULT) gives no power with the gates $::env(GATES)"
    exit 1
  }
  set block_mw [dict get $block_result power_mw]

  # The block's timing model carries no power, so the solver's own figure
  # for it must be nil, or the block would be charged twice.
  foreach name $blocks {
    set own [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    if {$own != 0.0} {
      puts "FAIL $name has power $own W from its timing model"
      exit 1
    }
    set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $block_mw}]
  }
}
set expected_mw [expr {$power + [llength $blocks] * $block_mw}]

source [file join [file dirname [info script]] feed_points.tcl]

# solution of each rail
set result [open $::env(OUT_DIR)/result.new w]
puts $result "level $::env(LEVEL)"
puts $result "gates $::env(GATES)"
puts $result "layout $::env(ODB)"
puts $result [format "annotated_pct %.2f" $annotated]
puts $result "clock_gates [llength $gates]"
puts $result "opened_pins [llength $opened]"
puts $result [format "workload_mw %.5f" $workload]
puts $result [format "power_mw %.5f" $power]
puts $result "blocks [expr {[llength $blocks] ? [join $blocks ,] : "none"}]"
puts $result [format "block_mw %.5f" $block_mw]
puts $result "supply_volts $volts"
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $::env(OUT_DIR)/$net.voltage.csv]
  if {$::env(BUMPS) ne ""} {
    lappend options -vsrc $::env(OUT_DIR)/$net.vsrc
  }
  file delete $::env(OUT_DIR)/$net.voltage.csv
  if {[catch {tee -variable report [concat analyze_power_grid $options]} message]} {
    puts "FAIL $net: $message"
    exit 1
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> watts]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
    puts "FAIL $net: no total power or worst drop in the solver's report"
    exit 1
  }

  # Every instance and block must carry its power into the solution.
  if {abs(1e3 * $watts - $expected_mw) > 0.01 * $expected_mw} {
    puts [format "FAIL %s: the solution carries %.4f mW, the level %.4f mW" $net [expr {1e3 * $watts}] $expected_mw]
    exit 1
  }
  set terminals 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      incr terminals
    }
  }
  puts $result "sources_$net [dict get $sources $net]"
  puts $result "terminals_$net $terminals"
  puts $result [format "solved_mw_%s %.4f" $net [expr {1e3 * $watts}]]
  puts $result [format "worst_mv_%s %.4f" $net [expr {1e3 * $worst}]]
}
close $result
file rename -force $::env(OUT_DIR)/result.new $::env(OUT_DIR)/result

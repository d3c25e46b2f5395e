# Solution of both rails of the flattened top, which ir_flat.py builds. Each
# instance is charged the power that its own level's solution of the same
# case gave it; no timing library is read, so nothing else draws current.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(BUMPS) eq ""} {
  puts "FAIL no bump list: the top is fed from its bumps"
  exit 1
}

source [file join [file dirname [info script]] layer_ohms.tcl]

set volts $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The power files and the levels' results must be of the same case.
proc read_result {path} {
  if {![file readable $path]} {
    puts "FAIL missing result $path"
    exit 1
  }
  set file [open $path]
  set result [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set result {*}$line
  }
  close $file
  if {![dict exists $result gates] || [dict get $result gates] ne $::env(GATES)} {
    puts "FAIL $path is not of the case with the gates $::env(GATES)"
    exit 1
  }
  return $result
}
set top_result [read_result $::env(TOP_RESULT)]
set slice_result [read_result $::env(SLICE_RESULT)]

proc charge {path prefixes} {
  set file [open $path]
  set header [gets $file]
  if {$header ne "instance,power_mw"} {
    puts "FAIL $path header not understood: $header"
    exit 1
  }
  set total 0.0
  while {[gets $file line] >= 0} {
    set at [string last , $line]
    set name [string range $line 0 $at-1]
    set mw [string range $line $at+1 end]
    if {$at < 1 || ![string is double -strict $mw] || $mw <= 0.0} {
      puts "FAIL $path line not understood: $line"
      exit 1
    }
    foreach prefix $prefixes {
      set_pdnsim_inst_power -inst $prefix$name -power [expr {1e-3 * $mw}]
      set total [expr {$total + $mw}]
    }
  }
  close $file
  return $total
}
set prefixes {}
foreach name $::env(FLAT_BLOCKS) {
  lappend prefixes $name/
}
set top_mw [charge $::env(TOP_POWER) {""}]
set slices_mw [charge $::env(SLICE_POWER) $prefixes]
foreach {level listed result} [list top $top_mw $top_result slice [expr {$slices_mw / [llength $prefixes]}] $slice_result] {
  if {abs($listed - [dict get $result power_mw]) > 1e-3 * $listed} {
    puts [format "FAIL the %s's instances add to %.5f mW, its solution gives %.5f mW" \
      $level $listed [dict get $result power_mw]]
    exit 1
  }
}
set expected_mw [expr {$top_mw + $slices_mw}]
puts [format "POWER flat_mw %.5f top %.5f slices %.5f" $expected_mw $top_mw $slices_mw]

source [file join [file dirname [info script]] feed_points.tcl]

set result [open $::env(OUT_DIR)/result.new w]
puts $result "level flat"
puts $result "gates $::env(GATES)"
puts $result "layout $::env(TOP_ODB)+$::env(SLICE_ODB)"
puts $result "blocks none"
puts $result "flattened [join $::env(FLAT_BLOCKS) ,]"
puts $result "block_mw 0"
puts $result [format "power_mw %.5f" $expected_mw]
puts $result [format "top_mw %.5f" $top_mw]
puts $result [format "slices_mw %.5f" $slices_mw]
puts $result "supply_volts $volts"
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $::env(OUT_DIR)/$net.voltage.csv -vsrc $::env(OUT_DIR)/$net.vsrc]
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
  if {abs(1e3 * $watts - $expected_mw) > 0.01 * $expected_mw} {
    puts [format "FAIL %s: the solution carries %.4f mW, the instances %.4f mW" $net [expr {1e3 * $watts}] $expected_mw]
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

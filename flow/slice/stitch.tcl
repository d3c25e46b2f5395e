# Chains by location after global placement. Each chain takes one half of the
# scan flops (west and east of the median), and runs through upright columns
# in a serpentine that starts beside the scan pins in the middle of the outer
# edge and ends at the side of the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {$::env(SCAN_COLUMN) * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set middle [lindex $flops $half 1]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set chain 0
foreach members $chains {
  set ordered {}
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr {int(abs([lindex $flop 1] - $middle) / $column)}] $flop
  }
  foreach index [lsort -integer [dict keys $columns]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 2 [dict get $columns $index]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous

  # the tie cell that held the output low until now
  set ties {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }

  puts "scan chain $chain: [llength $ordered] flops"
  incr chain
}

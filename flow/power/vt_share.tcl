read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Fill, decap and tap cells carry no logic and are left out of the count.
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "FAIL cell $name of [$inst getName] has no threshold suffix"
    exit 1
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * double([$master getHeight])}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(DEF)"
  exit 1
}
foreach vt {R L SL} {
  puts [format "%-3s %7d cells %5.1f%%, %5.1f%% of the cell area" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [expr {100.0 * [dict get $areas $vt] / $area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set limit $::env(SLVT_LIMIT_PCT)
puts [format "%s slvt_share: %.1f%% of %d cells, limit %s%%" [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $cells $limit]
if {$share > $limit} {
  exit 1
}

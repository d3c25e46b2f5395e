lassign $argv level out

set_thread_count $::env(THREADS)

read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $level {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$level.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# cells by kind and threshold
set counts [dict create cells 0 RVT 0 LVT 0 SLVT 0 flops 0 scan_flops 0 clock_gates 0 other_flops 0]
set netlist [open $out/$level.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} continue
  dict incr counts cells
  dict incr counts [dict get {R RVT L LVT SL SLVT} $vt]
  if {[string match DFFHQN* $cell]} { dict incr counts flops }
  if {[string match SDF* $cell]} { dict incr counts scan_flops }
  if {[string match ICG* $cell]} { dict incr counts clock_gates }
  if {[regexp {^(DFF|DHL|DLL)} $cell] && ![string match DFFHQN* $cell]} { dict incr counts other_flops }
}
close $netlist
set summary [open $out/summary.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $summary

source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)

# The technology gives M8 and M9 no resistance, and the drop analysis stops
# without one. The value is the one that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Each slice is charged SLICE_POWER_MW, and the top's own cells their power
# at the activity TOP_ACTIVITY.
set_power_activity -global -activity $::env(TOP_ACTIVITY)
foreach k {0 1 2 3 4 5 6 7} {
  set_pdnsim_inst_power -inst u_slice_$k -power [expr {$::env(SLICE_POWER_MW) * 1e-3}]
}
report_power > $::env(OUT_DIR)/ir.power.rpt

# one source on each core bump of the net
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTS) : 0.0}]
  set sources [open $::env(OUT_DIR)/ir.$net.vsrc w]
  set bumps [open $::env(OUT_DIR)/bumps.csv]
  gets $bumps
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] site bump_net x y
    if {$bump_net eq $net} {
      puts $sources "$x, $y, [lindex $::env(LANDING) 0], $volts"
    }
  }
  close $bumps
  close $sources
  analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/ir.$net.vsrc -voltage_file $::env(OUT_DIR)/ir.$net.csv
}

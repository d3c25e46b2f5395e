# Worst path of each path class in the flat top, with the clock written out,
# for the class table of the margin records. flow/top/flat_classes.py reads
# the reports.
source flow/top/flat_load.tcl

set slice_inputs {rd?_en rd?_addr* ex_* inj_* ld_*}
proc slice_pins {patterns} {
  set pins {}
  foreach k {0 1 2 3 4 5 6 7} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_slice_$k/$pattern]
    }
  }
  if {$pins eq ""} {
    error "no slice pin matches $patterns"
  }
  return $pins
}

# registers inside the slices, as clock pins or data pins
proc slice_registers {kind} {
  set pins {}
  foreach pin [all_registers -edge_triggered -$kind] {
    if {[string match u_slice_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set classes [list \
  d_inputs [list -through [slice_pins $slice_inputs]] \
  x1_reads [list -through [slice_pins {rd0_data* rd1_data*}]] \
  x2_results [list -through [slice_pins {xbar_data*}]] \
  store_read [list -through [slice_pins {st_data*}]] \
  check_results [list -through [slice_pins {chk_*}]] \
  slice_reset [list -through [slice_pins {rst}]] \
  ld_inputs [list -from [get_ports ld_*]] \
  op_bus_inputs [list -from [get_ports op_bus*]] \
  st_outputs [list -to [get_ports st_*]] \
  retry_outputs [list -to [get_ports retry_*]] \
  reset_bounds [list -from [get_ports {rst_n rst_reg_n}]] \
  crossing_clk_reg_to_clk [list -from [get_clocks clk_reg] -to [get_clocks clk]] \
  crossing_clk_to_clk_reg [list -from [get_clocks clk] -to [get_clocks clk_reg]] \
  scan_inputs [list -from [get_ports scan_in*]] \
  scan_outputs [list -to [get_ports scan_out*]] \
  slice_internal [list -from [slice_registers clock_pins] -to [slice_registers data_pins]] \
  all [list]]

set name $::env(OUT_DIR)/classes.$::env(MODE).$::env(CORNER)
set delay [expr {$::env(CORNER) eq "ss" ? "max" : "min"}]
file delete $name.rpt
foreach {class selection} $classes {
  set stream [open $name.rpt a]
  puts $stream "CLASS $class"
  close $stream
  report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {input_pins} -digits 1 >> $name.rpt
}

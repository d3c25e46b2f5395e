source /opt/signoff/sdc.tcl

# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan mode, with scan_en left free so that shift and capture are both timed
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {rst rd?_en rd?_addr* ex_* inj_* xbar_data* ld_* scan_en scan_mode scan_in*}]
set_load 4 [all_outputs]

# The timing views for the top are written with TIMING_VIEWS set, so that the
# model does not count a clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

# every port
set clock_edge [at_mean_arrival clk]
set inputs [get_ports {rst rd?_en rd?_addr* ex_* inj_* xbar_data* ld_* scan_en scan_in*}]
set_input_delay {*}$clock_edge -max 4000 $inputs
set_input_delay {*}$clock_edge -min 0 [get_ports {scan_en scan_in*}]

# the parent's registers drive the other inputs in shift as in functional mode
set_input_delay {*}$clock_edge -min 40 [get_ports rd?_en]
set_input_delay {*}$clock_edge -min 35 [get_ports rd?_addr*]
set_input_delay {*}$clock_edge -min 37 [get_ports ex_*]
set_input_delay {*}$clock_edge -min 65 [get_ports inj_*]
set_input_delay {*}$clock_edge -min 32 [get_ports ld_*]
set_input_delay {*}$clock_edge -min 42 [get_ports rst]
set_input_delay {*}$clock_edge -min 29 [get_ports xbar_data*]

set_output_delay {*}$clock_edge -max 4000 [all_outputs]
set_output_delay {*}$clock_edge -min 0 [all_outputs]

source /opt/signoff/sdc.tcl

# core clock of the speed grade, which the environment names
# The port budgets below stand for the top's wires and stay the same at
# both grades.
switch -- $::env(GRADE) {
  1200 { set core_period 833.3 }
  1300 { set core_period 769.2 }
  default { error "no speed grade $::env(GRADE)" }
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan is held off in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {rst rd?_en rd?_addr* ex_* inj_* xbar_data* ld_* scan_en scan_mode scan_in*}]
set_load 4 [all_outputs]

# The timing views for the top are written with TIMING_VIEWS set, so that the
# model does not count a clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
}

set clock_edge [at_mean_arrival clk]

# Minimum input delays are raised only on inputs that the parent drives from
# its own registers, to the earliest arrival over the eight placements in the
# top at FF, counted from the mean early clock arrival at that slice's
# registers, less 15 ps (make slice-input-arrivals). The shift constraints
# take the same figures. The chain pins come from the parent's own pins and
# keep 0 ps.

# spine edge, inputs
# Read addresses, execute control and injections come from the decode registers at
# the west end and cross up to 380 um of spine, about 460 ps of the cycle.
set_input_delay {*}$clock_edge -max 460 [get_ports {rd?_en rd?_addr* ex_* inj_*}]
set_input_delay {*}$clock_edge -min 40 [get_ports rd?_en]
set_input_delay {*}$clock_edge -min 35 [get_ports rd?_addr*]
set_input_delay {*}$clock_edge -min 37 [get_ports ex_*]
set_input_delay {*}$clock_edge -min 65 [get_ports inj_*]

# The reset comes from the column register in the channel beside the slice.
set_input_delay {*}$clock_edge -max 250 [get_ports rst]
set_input_delay {*}$clock_edge -min 42 [get_ports rst]

# The permute result comes from the select registers in the spine beside the slice.
set_input_delay {*}$clock_edge -max 200 [get_ports xbar_data*]
set_input_delay {*}$clock_edge -min 29 [get_ports xbar_data*]

# spine edge, outputs
# R0 and R1 elements are captured at X1 in the spine beside the slice.
set_output_delay {*}$clock_edge -max 200 [get_ports {rd0_data* rd1_data*}]
set_output_delay {*}$clock_edge -min 0 [get_ports {rd0_data* rd1_data*}]

# Check results run to the error collector east of the spine centre, up to about 200 um.
set_output_delay {*}$clock_edge -max 350 [get_ports chk_*]
set_output_delay {*}$clock_edge -min 0 [get_ports chk_*]

# outer edge
# Load lanes run along the outer strip from the west input registers, as long as the D path.
set_input_delay {*}$clock_edge -max 460 [get_ports ld_*]
set_input_delay {*}$clock_edge -min 32 [get_ports ld_*]

# Store lanes run along the outer strip to the east store registers.
set_output_delay {*}$clock_edge -max 460 [get_ports st_data*]
set_output_delay {*}$clock_edge -min 0 [get_ports st_data*]

# scan chains
# The chain pins carry no data in functional operation. Half the cycle keeps
# their paths short without reserving anything for them.
set_input_delay {*}$clock_edge -max 417 [get_ports scan_in*]
set_input_delay {*}$clock_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clock_edge -max 417 [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0 [get_ports scan_out*]

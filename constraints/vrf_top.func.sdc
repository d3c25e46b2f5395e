source /opt/signoff/sdc.tcl

# speed grade, which the environment names: core period, then the
# operation, load, store and retry budgets
switch -- $::env(GRADE) {
  1200 { lassign {833.3 333 417 375 458} core_period op_budget load_budget store_budget retry_budget }
  1300 { lassign {769.2 307.7 384.6 346.2 423.1} core_period op_budget load_budget store_budget retry_budget }
  default { error "no speed grade $::env(GRADE)" }
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan is held off in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {rst_n op_bus* ld_* rst_reg_n reg_req reg_we reg_addr* reg_wdata* scan_en scan_mode scan_in*}]
set_load 4 [all_outputs]

# The timing views are written with TIMING_VIEWS set, so that the model does
# not count a clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk clk_reg}]
}

set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival clk_reg]

# operations and loads, west edge
set_input_delay {*}$core_edge -max $op_budget [get_ports op_bus*]
set_input_delay {*}$core_edge -min 0 [get_ports op_bus*]
set_input_delay {*}$core_edge -max $load_budget [get_ports ld_*]
set_input_delay {*}$core_edge -min 0 [get_ports ld_*]

# stores and retries, east edge
set_output_delay {*}$core_edge -max $store_budget [get_ports st_*]
set_output_delay {*}$core_edge -min 0 [get_ports st_*]
set_output_delay {*}$core_edge -max $retry_budget [get_ports retry_*]
set_output_delay {*}$core_edge -min 0 [get_ports retry_*]

# register port, south edge
set_input_delay {*}$port_edge -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_edge -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$port_edge -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# scan chains
# The chain pins carry no data in functional operation, and the tester reads
# them only in shift, where the 4.0 ns budget holds. A 100 ps budget keeps
# their functional paths timed and leaves the cycle to the wire from the
# slices to the south edge. Chain 17 starts on the register port's flops, so
# its input counts from clk_reg.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set port_scan_inputs [get_ports {scan_in[17]}]
set_input_delay {*}$core_edge -max 100 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$port_edge -max 100 $port_scan_inputs
set_input_delay {*}$port_edge -min 0 $port_scan_inputs
set_output_delay {*}$core_edge -max 100 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# register port crossings
# clk and clk_reg are asynchronous. Every crossing enters a two-flop
# synchronizer (request, acknowledge) or is a word held stable while the
# synchronized handshake qualifies it, so each is bounded to one core clock
# period instead of being cut, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# reset pins
# rst_n and rst_reg_n are asynchronous to both clocks and enter two-flop
# synchronizers, which take assertion and release alike, so they are bounded
# to one core clock period with no hold check. No clock edge launches them,
# so the bound counts from the pin and not from a register's clock arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

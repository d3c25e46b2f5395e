source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Without -allow_congestion any overflow that is left stops the run.
set out $::env(OUT_DIR)
global_route -congestion_report_file $out/5_1_grt.congestion.rpt -verbose

# repair on the global routes, which read longer than the placement estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(HOLD_REPAIR)
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt.congestion_incremental.rpt

check_placement -verbose
global_connect
check_supply_pins

save_stage 5_1_grt

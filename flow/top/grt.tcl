source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
define_scenes
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Without -allow_congestion any overflow that is left stops the run.
set out $::env(OUT_DIR)
global_route -congestion_report_file $out/5_1_grt.congestion.rpt -verbose

# repair on the global routes, which read longer than the placement estimate
estimate_parasitics -global_routing
read_repair_scenes
global_route -start_incremental
# Setup repair here sizes cells but adds no buffers. With buffering allowed
# it once took 6,226 buffers to lift four ends that met at +0.6 ps to the
# margin, and the routed repair still buffers what stays short.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering
source $::env(HOLD_REPAIR)
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt.congestion_incremental.rpt

check_placement -verbose
global_connect
check_supply_pins

save_stage 5_1_grt

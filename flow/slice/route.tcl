source $::env(FLOW_DIR)/setup.tcl
read_design

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set out $::env(OUT_DIR)
detailed_route -output_drc $out/5_2_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

save_stage 5_2_route

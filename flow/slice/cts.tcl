source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Clock wires are priced at M5, where the trunks run, and not at the
# platform's blended figure, which is more than twice as resistive.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Leaf clusters are capped, so that the flops of the gates outside the
# register file, which the placer spreads, split into the same number of
# leaves whatever the core.
set clusters {}
if {$::env(CLOCK_CLUSTER) ne ""} {
  lassign $::env(CLOCK_CLUSTER) size diameter
  set clusters [list -sink_clustering_size $size -sink_clustering_max_diameter $diameter]
}

# clock tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT) \
  -max_skew $::env(CLOCK_MAX_SKEW) {*}$clusters
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 4_1_cts

# reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out $::env(OUT_DIR)
report_cts -out_file $out/4_1_cts.tree.rpt
report_clock_latency -digits 1 > $out/4_1_cts.latency.rpt
report_clock_skew -digits 1 > $out/4_1_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $out/4_1_cts.skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/4_1_cts.setup.rpt

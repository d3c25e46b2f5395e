source $::env(FLOW_DIR)/setup.tcl
read_design

# Port budgets count from the tree's mean arrival once there is a tree.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT_DIR)/views_$::env(CORNER).spef
  read_spef $::env(OUT_DIR)/views_$::env(CORNER).spef
} else {
  estimate_parasitics -placement
}

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
write_timing_model -library_name vrf_slice_$corner -cell_name vrf_slice $views/vrf_slice_$corner.lib

# The top crosses the slice on M7 only, so M1 to M6 are closed over the
# whole block and only the pins stay open.
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views/vrf_slice.lef
}

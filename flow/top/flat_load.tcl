foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier vrf_top

read_spef $::env(TOP_SPEF)
foreach k {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice_$k $::env(SLICE_SPEF)
}

# The port delays count from the mean clock arrival, so the constraints are
# read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SDC)

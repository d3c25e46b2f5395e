# Port figures of a routed level timed flat, with each slice of the top as
# its own routed netlist and parasitics.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(SLICE_NETLIST)]} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(NETLIST)
link_design -hier $::env(DESIGN)

read_spef $::env(SPEF)
if {[info exists ::env(SLICE_SPEF)]} {
  foreach k {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice_$k $::env(SLICE_SPEF)
  }
}

# derates and clock uncertainty stay as the constraints give them
set ::clock_tree_built 1
read_sdc $::env(SDC)

source flow/views/port_figures.tcl
write_port_figures $::env(OUT) $::env(CLOCK_SLEWS) $::env(DATA_SLEWS) $::env(LOADS)

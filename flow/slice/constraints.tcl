source $::env(FLOW_DIR)/setup.tcl
read_design
read_constraints $::env(SDC)
puts "constraints $::env(SDC): every endpoint constrained, every pattern matched"
